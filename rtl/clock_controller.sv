// At-speed clock controller

module clock_controller #(
    parameter bit SYNC_START = 1'b0
) (
    input  logic clk_func,
    input  logic scan_clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic scan_en,
    input  logic start,
    output logic clk_out,
    output logic done
);

    logic scan_en_sync;
    logic start_sync;
    logic armed;
    logic trigger;
    logic pulse_enable;
    logic first_pulse;
    logic gate_enable;
    logic gated_clock;
    logic shift_select;
    logic checks_off;

    // Synchronize scan_en over three functional cycles
    sync_cell #(
        .STAGES(3)
    ) u_scan_en_sync (
        .clk   (clk_func),
        .rst_n (rst_n),
        .d     (scan_en),
        .q     (scan_en_sync)
    );

    // Take the start level from the other controller's clock
    if (SYNC_START) begin : g_start_sync
        sync_cell #(
            .STAGES(2)
        ) u_start_sync (
            .clk   (clk_func),
            .rst_n (rst_n),
            .d     (start),
            .q     (start_sync)
        );
    end else begin : g_start_direct
        assign start_sync = start;
    end

    // Arm in shift, fire once after scan_en has fallen
    assign trigger = armed & ~scan_en_sync & start_sync;

    // Open the gate for exactly two cycles per capture
    always_ff @(posedge clk_func or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            pulse_enable <= 1'b0;
            first_pulse <= 1'b0;
            done <= 1'b0;
        end else begin
            armed <= scan_en_sync | (armed & ~trigger);
            pulse_enable <= trigger | (pulse_enable & first_pulse);
            first_pulse <= trigger;
            done <= ~scan_en_sync & (done | (pulse_enable & ~first_pulse));
        end
    end

    // Keep the gate open in functional mode
    assign gate_enable = ~test_mode | pulse_enable;
    assign shift_select = test_mode & scan_en;

    // Tie the test enable low, since scan_en high would let functional pulses through on the return to shift
    clock_gate u_clock_gate (
        .clk_in      (clk_func),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .clk_out     (gated_clock)
    );

    clock_mux u_clock_mux (
        .clk0    (gated_clock),
        .clk1    (scan_clk),
        .select  (shift_select),
        .clk_out (clk_out)
    );

    // Check two pulses per capture, launch and capture
    assign checks_off = ~rst_n | ~test_mode;

    assert property (@(posedge clk_func) disable iff (checks_off)
        !(!pulse_enable && $past(pulse_enable)) || ($past(pulse_enable, 2) && !$past(pulse_enable, 3)));

    // Check one window per capture, with done holding the gate shut until the next shift
    assert property (@(posedge clk_func) disable iff (checks_off)
        !(!pulse_enable && $past(pulse_enable)) || done);

    assert property (@(posedge clk_func) disable iff (checks_off)
        !done || !pulse_enable);

    assert property (@(posedge clk_func) disable iff (checks_off)
        !(!done && $past(done)) || scan_en_sync);

    // Check that no functional pulse passes while scan_en is high
    assert property (@(posedge clk_func) disable iff (checks_off)
        !scan_en || !pulse_enable);

    // Check that the mux select moves only with both inputs low
    assert property (@(posedge shift_select) disable iff (checks_off)
        !gated_clock && !scan_clk);

    assert property (@(negedge shift_select) disable iff (checks_off)
        !gated_clock && !scan_clk);

endmodule
