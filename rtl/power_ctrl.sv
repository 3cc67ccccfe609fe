// Idle power control

module power_ctrl #(
    parameter int GATES = 7
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enc_valid,
    input  logic             smp_flush,
    input  logic [23:0]      cfg_idle_timeout,
    input  logic             wr_drain_ack,
    input  logic             pf_drain_ack,
    input  logic             evt_drain_ack,
    output logic             drain_req,
    output logic             run_stop,
    output logic             idle,
    output logic             draining,
    output logic [GATES-1:0] gate_en,
    output logic             macro_enable,
    output logic             smp_gate_open,
    output logic             core_ready
);

    logic        edge_seen;
    logic [23:0] quiet_cycles;
    logic        timed_out;
    logic        drain_next;
    logic        idle_next;
    logic        in_reset;
    logic        drained;

    // Register the encoder strobe at the pin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_seen <= 1'b0;
        end else begin
            edge_seen <= enc_valid;
        end
    end

    // Count cycles since the last encoder edge, saturating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_cycles <= '0;
        end else if (edge_seen) begin
            quiet_cycles <= '0;
        end else if (quiet_cycles != '1) begin
            quiet_cycles <= quiet_cycles + 24'd1;
        end
    end

    assign timed_out = (cfg_idle_timeout != '0) && (quiet_cycles >= cfg_idle_timeout);

    assign drained = wr_drain_ack & pf_drain_ack & evt_drain_ack;

    // Drain on time-out, gate once every unit has drained, wake on the next edge
    always_comb begin
        drain_next = drain_req;
        idle_next = idle;
        if (edge_seen) begin
            drain_next = 1'b0;
            idle_next = 1'b0;
        end else if (!drain_req) begin
            drain_next = timed_out;
        end else if (drained) begin
            idle_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_req <= 1'b0;
            idle <= 1'b0;
            draining <= 1'b0;
            run_stop <= 1'b0;
        end else begin
            drain_req <= drain_next;
            idle <= idle_next;
            draining <= drain_next & ~idle_next;
            run_stop <= drain_next | smp_flush;
        end
    end

    // Drive each root gate's enable from its own register beside the gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_en <= '1;
            macro_enable <= 1'b1;
            smp_gate_open <= 1'b1;
        end else begin
            gate_en <= {GATES{~idle_next}};
            macro_enable <= ~idle_next;
            smp_gate_open <= ~idle_next;
        end
    end

    // Mark the core out of reset for the other domains
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // Check that the gates close only after every drain acknowledge
    assign in_reset = ~rst_n;

    assert property (@(posedge clk) disable iff (in_reset)
        !(idle && !$past(idle)) || $past(drained));

endmodule
