// Sticky status bit

module sticky_flag (
    input  logic clk,
    input  logic rst_n,
    input  logic set,
    input  logic clear,
    output logic flag
);

    logic clear_seen;

    // Clear only in the first core cycle of the two-cycle clear, so that a set in either cycle survives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_seen <= 1'b0;
            flag <= 1'b0;
        end else begin
            clear_seen <= clear;
            flag <= set | (flag & ~(clear & ~clear_seen));
        end
    end

endmodule
