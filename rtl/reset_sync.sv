// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic released;

    // Assert at once and release after two edges
    sync_cell #(
        .STAGES(2)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // Pass the reset pin straight through in test mode
    assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
