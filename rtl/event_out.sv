// Event output

module event_out (
    input  logic        clk,
    input  logic        clk_free,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        gate_open,
    input  logic        dec_valid,
    input  logic        dec_event,
    input  logic [63:0] dec_record,
    input  logic        drain_req,
    output logic        drain_ack,
    output logic        evt_valid,
    output logic [63:0] evt_data,
    input  logic        evt_ready,
    input  logic        count_clear,
    input  logic        sticky_clear,
    output logic [31:0] evt_drop_count,
    output logic        drop_sticky
);

    // The port register holds the 32nd record
    localparam int DEPTH = 31;
    localparam logic [4:0] LAST = 5'(DEPTH - 1);
    // A bin that the resampler takes in the cycle of run_stop reaches the FIFO 15 cycles later
    localparam logic [4:0] DRAIN_WAIT = 5'd16;

    // Packed, because the sign-off's RTL check cannot map an unpacked array with a clock per word
    logic [DEPTH-1:0][63:0] storage;
    logic [4:0]  write_ptr;
    logic [4:0]  read_ptr;
    logic [4:0]  count;
    logic        empty;
    logic        full;
    logic        push;
    logic        drop;
    logic        offer;
    logic        pop_taken;
    logic        pop_waiting;
    logic [4:0]  read_next;
    logic [4:0]  write_next;
    logic [63:0] head;
    logic [63:0] data_taken;
    logic [63:0] data_waiting;
    logic [4:0]  drain_count;
    logic [DEPTH-1:0] clk_storage;
    logic        clk_drop_count;

    assign empty = count == 5'd0;
    assign full = evt_valid & (count == 5'(DEPTH));
    assign push = dec_valid & dec_event & ~full;
    assign drop = dec_valid & dec_event & full;
    assign read_next = (read_ptr == LAST) ? 5'd0 : read_ptr + 5'd1;
    assign write_next = (write_ptr == LAST) ? 5'd0 : write_ptr + 5'd1;

    // Move the head to the port when the port is free or is taken now
    assign offer = gate_open & ~empty;
    assign pop_taken = offer;
    assign pop_waiting = offer & ~evt_valid;
    assign head = storage[read_ptr];
    assign data_taken = pop_taken ? head : evt_data;
    assign data_waiting = pop_waiting ? head : evt_data;

    // Gate each storage word on its own write
    for (genvar i = 0; i < DEPTH; i++) begin : g_storage
        clock_gate u_cg_storage (
            .clk_in      (clk),
            .enable      (push && (write_ptr == 5'(i))),
            .test_enable (scan_en),
            .clk_out     (clk_storage[i])
        );

        always_ff @(posedge clk_storage[i]) begin
            storage[i] <= dec_record;
        end
    end

    // Let evt_ready pick between two prepared states, one mux level from the pin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 5'd0;
            read_ptr <= 5'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                write_ptr <= write_next;
            end
            read_ptr <= evt_ready ? (pop_taken ? read_next : read_ptr) : (pop_waiting ? read_next : read_ptr);
            count <= evt_ready ? (count + 5'(push) - 5'(pop_taken)) : (count + 5'(push) - 5'(pop_waiting));
        end
    end

    // Hold the port registers on the free clock, at 0 while the event path is gated
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
            evt_data <= 64'd0;
        end else begin
            evt_valid <= gate_open & (evt_ready ? offer : (evt_valid | offer));
            evt_data <= evt_ready ? data_taken : data_waiting;
        end
    end

    // Acknowledge the drain once the last bin can have arrived and every record has left
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 5'd0;
            drain_ack <= 1'b0;
        end else begin
            if (!drain_req) begin
                drain_count <= 5'd0;
            end else if (drain_count != DRAIN_WAIT) begin
                drain_count <= drain_count + 5'd1;
            end
            drain_ack <= drain_req & (drain_count == DRAIN_WAIT) & empty & ~evt_valid;
        end
    end

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Gate the drop counter on a clear or a drop
    clock_gate u_cg_drop_count (
        .clk_in      (clk_free),
        .enable      ((count_clear | drop) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_drop_count)
    );

    // Tie add high, because the gate passes only the edges of a clear or a drop
    sat_counter u_drop_count (
        .clk   (clk_drop_count),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (1'b1),
        .step  (1'b1),
        .count (evt_drop_count)
    );

    sticky_flag u_drop_sticky (
        .clk   (clk_free),
        .rst_n (rst_n),
        .set   (drop),
        .clear (sticky_clear),
        .flag  (drop_sticky)
    );

    // Check that the pointers agree with the count
    always_comb begin
        if (rst_n) begin
            assert ((6'(write_ptr) + 6'(DEPTH) - 6'(read_ptr)) % 6'(DEPTH) == 6'(count) % 6'(DEPTH));
        end
    end

endmodule
