// Saturating counter

module sat_counter #(
    parameter int WIDTH = 32,
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic                  add,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [WIDTH-1:0]      count
);

    logic [WIDTH:0] total;

    assign total = {1'b0, count} + (WIDTH+1)'(step);

    // Clear wins over a count in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (clear) begin
            count <= '0;
        end else if (add) begin
            count <= total[WIDTH] ? '1 : total[WIDTH-1:0];
        end
    end

endmodule
