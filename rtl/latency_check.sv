// Decision latency check

module latency_check #(
    parameter int LATENCY = 7
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        rs_valid,
    input  logic [31:0] rs_p,
    input  logic        dec_valid,
    input  logic [63:0] dec_record
);

    logic [18:0] bin_mask;

    assign bin_mask = ~(19'h7_FFFF << (5'd11 + 5'(dec_record[63:60])));

    // Check in functional mode that every bin leaving the resampler reaches the decision register exactly LATENCY cycles later
    always_ff @(posedge clk) begin
        if (rst_n && !test_mode) begin
            assert (dec_valid == $past(rs_valid, LATENCY));
            assert (!dec_valid || dec_record[18:0] == (19'($past(rs_p, LATENCY)) & bin_mask));
        end
    end

endmodule
