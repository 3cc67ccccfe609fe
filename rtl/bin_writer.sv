// DRAM bin writer

module bin_writer #(
    parameter int CHANNELS = 4,
    localparam int BIN_BITS = 16 * CHANNELS
) (
    input  logic                clk,
    input  logic                clk_free,
    input  logic                rst_n,
    input  logic                gate_en,
    input  logic                scan_en,

    // Resampler output register
    input  logic                rs_valid,
    input  logic [31:0]         rs_p,
    input  logic [BIN_BITS-1:0] rs_data,
    input  logic                rs_run_start,
    input  logic [3:0]          rs_g,

    // Run end, drain and settings
    input  logic                run_busy,
    input  logic                rs_pending,
    input  logic                drain_req,
    input  logic [7:0]          run_base,
    input  logic                count_clear,
    input  logic                sticky_clear,

    // DRAM write ports
    output logic                dram_wr_req_valid,
    input  logic                dram_wr_req_ready,
    output logic [31:0]         dram_wr_req_addr,
    output logic                dram_wr_dat_valid,
    input  logic                dram_wr_dat_ready,
    output logic [BIN_BITS-1:0] dram_wr_dat_data,

    // Writer position and damage
    output logic [31:0]         wr_done_p,
    output logic                wr_drop,
    output logic [1:0]          wr_drop_rev,
    output logic                wr_pad,
    output logic [1:0]          wr_pad_rev,

    output logic                drain_ack,
    output logic [31:0]         wr_drop_count,
    output logic                sticky_wr_drop
);

    localparam int DEPTH = 32;
    localparam int BURSTS = 4;
    localparam logic [5:0] BURST_BEATS = 6'd16;

    // Bits of p at and above the revolution bits, for grid g
    function automatic logic [31:0] rev_mask(input logic [3:0] g);
        rev_mask = 32'hffff_ffff << (5'd11 + {1'b0, g});
    endfunction

    // Revolution number modulo 4
    function automatic logic [1:0] rev_low(input logic [31:0] p, input logic [3:0] g);
        logic [31:0] shifted;
        shifted = p >> (5'd11 + {1'b0, g});
        rev_low = shifted[1:0];
    endfunction

    // Input side, on the gated clock
    logic                run_over;
    logic [31:0]         next_p;
    logic                contiguous;
    logic                stop_now;
    logic                bin_joins;
    logic                pad_now;
    logic                burst_first;
    logic                fifo_write;
    logic                room;
    logic                start_ok;
    logic                start_drop;
    logic                burst_open;
    logic [1:0]          open_rev;
    logic [1:0]          open_index;
    logic                open_fills;
    logic [1:0]          new_rev;
    logic [31:0]         new_angle;
    logic [7:0]          bin_base;
    logic [7:0]          new_base;
    logic [5:0]          fifo_used;
    logic [2:0]          bursts_used;

    // Beat FIFO and burst descriptors
    // The FIFO and the descriptors are packed, because the sign-off's RTL check cannot map an unpacked
    // array that is written on a clock per entry.
    logic [DEPTH-1:0][BIN_BITS-1:0] fifo;
    logic [5:0]          fifo_wp;
    logic [BURSTS-1:0][7:0]  burst_base;
    logic [BURSTS-1:0][16:0] burst_addr;
    logic [BURSTS-1:0][27:0] burst_index;
    logic [4:0]          burst_count [BURSTS];
    logic                burst_closed [BURSTS];
    logic [2:0]          burst_wp;

    // Port side, on the ungated clock
    logic [5:0]          fifo_rp;
    logic [2:0]          req_ptr;
    logic [2:0]          accepted_ptr;
    logic [24:0]         req_addr;
    logic [2:0]          dat_ptr;
    logic [1:0]          dat_slot;
    logic [3:0]          beat_index;
    logic                real_beat;
    logic                beat_avail;
    logic                dat_last;
    logic                last_accepted;
    logic [2:0]          done_ptr;
    logic                drop_pending;
    logic [27:0]         drop_end;
    logic                done_move;
    logic                drop_event;
    logic                in_reset;

    // Leaf clocks
    logic                clk_next_p;
    logic                clk_done;
    logic                clk_drop_end;

    // Take the run as over one cycle after the interpolator and the resampler hold none of its bins, on a
    // drain too. Every bin that leaves the resampler, and so reaches the decision, then comes before the close.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_over <= 1'b1;
        end else begin
            run_over <= ~run_busy & ~rs_pending;
        end
    end

    // Sort each bin: it continues the open burst, starts a burst, or is discarded.
    // The end of a run or a jump of p closes the open burst, which the port pads.
    assign contiguous = (rs_p == next_p) & ~rs_run_start;
    assign stop_now = run_over;
    assign bin_joins = rs_valid & burst_open & contiguous & ~stop_now;
    assign pad_now = burst_open & (stop_now | (rs_valid & ~contiguous));
    assign burst_first = rs_valid & (rs_p[3:0] == 4'd0) & ~stop_now;

    // Reserve a whole burst at its first bin, or drop the burst
    assign fifo_used = fifo_wp - fifo_rp;
    assign bursts_used = burst_wp - done_ptr;
    assign room = (fifo_used <= BURST_BEATS) & (bursts_used != 3'(BURSTS));
    assign start_ok = burst_first & room;
    assign start_drop = burst_first & ~room;

    assign open_index = burst_wp[1:0] - 2'd1;
    assign open_fills = burst_count[open_index] == 5'd15;
    assign new_rev = rev_low(rs_p, rs_g);
    assign new_angle = rs_p & ~rev_mask(rs_g);
    assign fifo_write = bin_joins | start_ok;

    // Take the run's base at its first bin and keep it for the bins that follow
    // The interpolator's copy may already belong to the next run while the last bins of a run that
    // ended at a grid change are still on their way here.
    assign new_base = rs_run_start ? run_base : bin_base;

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Gate the next expected p on every bin
    clock_gate u_cg_next_p (
        .clk_in      (clk),
        .enable      (rs_valid || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_next_p)
    );

    always_ff @(posedge clk_next_p or negedge rst_n) begin
        if (!rst_n) begin
            next_p <= '0;
        end else begin
            next_p <= rs_p + 32'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_open <= 1'b0;
            open_rev <= 2'd0;
            bin_base <= 8'd0;
            fifo_wp <= '0;
            burst_wp <= '0;
            for (int i = 0; i < BURSTS; i++) begin
                burst_count[i] <= '0;
                burst_closed[i] <= 1'b0;
            end
        end else begin
            if (rs_valid && rs_run_start) begin
                bin_base <= run_base;
            end
            if (fifo_write) begin
                fifo_wp <= fifo_wp + 6'd1;
            end
            if (start_ok) begin
                burst_count[burst_wp[1:0]] <= 5'd1;
                burst_closed[burst_wp[1:0]] <= 1'b0;
                burst_wp <= burst_wp + 3'd1;
                open_rev <= new_rev;
            end
            if (bin_joins) begin
                burst_count[open_index] <= burst_count[open_index] + 5'd1;
            end
            if (pad_now || (bin_joins && open_fills)) begin
                burst_closed[open_index] <= 1'b1;
            end
            if (start_ok) begin
                burst_open <= 1'b1;
            end else if (pad_now || (bin_joins && open_fills)) begin
                burst_open <= 1'b0;
            end
        end
    end

    // Gate each FIFO entry on its write
    for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
        logic clk_entry;

        clock_gate u_cg_fifo (
            .clk_in      (clk),
            .enable      (fifo_write && fifo_wp[4:0] == 5'(i)),
            .test_enable (scan_en),
            .clk_out     (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            fifo[i] <= rs_data;
        end
    end

    // Gate each burst descriptor on its burst's start
    for (genvar i = 0; i < BURSTS; i++) begin : g_burst
        logic clk_burst;

        clock_gate u_cg_burst (
            .clk_in      (clk),
            .enable      (start_ok && burst_wp[1:0] == 2'(i)),
            .test_enable (scan_en),
            .clk_out     (clk_burst)
        );

        always_ff @(posedge clk_burst) begin
            burst_base[i] <= new_base;
            burst_addr[i] <= {new_rev, new_angle[18:4]};
            burst_index[i] <= rs_p[31:4];
        end
    end

    // Report drops and pads to the buffer's damage bits. A pad at a run start belongs to the
    // run before, whose revolutions are never used again, so it is not reported.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_drop <= 1'b0;
            wr_drop_rev <= 2'd0;
            wr_pad <= 1'b0;
            wr_pad_rev <= 2'd0;
        end else begin
            wr_drop <= start_drop;
            wr_drop_rev <= new_rev;
            wr_pad <= pad_now & ~(rs_valid & rs_run_start);
            wr_pad_rev <= open_rev;
        end
    end

    // Offer a burst's request once its first bin is in the FIFO, at most two ahead of the data
    assign accepted_ptr = req_ptr - 3'(dram_wr_req_valid);

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            dram_wr_req_valid <= 1'b0;
            req_ptr <= '0;
            req_addr <= '0;
        end else if (!gate_en) begin
            dram_wr_req_valid <= 1'b0;
        end else if (dram_wr_req_ready || !dram_wr_req_valid) begin
            dram_wr_req_valid <= (req_ptr != burst_wp) & ((req_ptr - dat_ptr) < 3'd2);
            req_addr <= {burst_base[req_ptr[1:0]], burst_addr[req_ptr[1:0]]};
            if ((req_ptr != burst_wp) && ((req_ptr - dat_ptr) < 3'd2)) begin
                req_ptr <= req_ptr + 3'd1;
            end
        end
    end

    assign dram_wr_req_addr = {req_addr, 7'd0};

    // Send the beats of an accepted request, zeros past the bins of a closed burst
    assign dat_slot = dat_ptr[1:0];
    assign real_beat = {1'b0, beat_index} < burst_count[dat_slot];
    assign beat_avail = (dat_ptr != accepted_ptr) & (real_beat | burst_closed[dat_slot]);

    // The port registers keep their enables and get no clock gate, because the ready inputs reach those
    // enables with no register between and a gate is clocked ahead of its registers.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            dram_wr_dat_valid <= 1'b0;
            dram_wr_dat_data <= '0;
            dat_last <= 1'b0;
            fifo_rp <= '0;
            beat_index <= '0;
            dat_ptr <= '0;
        end else if (!gate_en) begin
            dram_wr_dat_valid <= 1'b0;
        end else if (dram_wr_dat_ready || !dram_wr_dat_valid) begin
            dram_wr_dat_valid <= beat_avail;
            dram_wr_dat_data <= real_beat ? fifo[fifo_rp[4:0]] : '0;
            dat_last <= beat_index == 4'd15;
            if (beat_avail) begin
                beat_index <= beat_index + 4'd1;
                if (real_beat) begin
                    fifo_rp <= fifo_rp + 6'd1;
                end
                if (beat_index == 4'd15) begin
                    dat_ptr <= dat_ptr + 3'd1;
                end
            end
        end
    end

    // Move the done position past each burst whose last beat was accepted, and past dropped
    // bursts once nothing before them is left
    assign drop_event = gate_en & start_drop;
    assign done_move = last_accepted | (drop_pending & (bursts_used == 3'd0));

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            last_accepted <= 1'b0;
            done_ptr <= '0;
            drop_pending <= 1'b0;
        end else begin
            last_accepted <= dram_wr_dat_valid & dat_last & dram_wr_dat_ready;
            if (last_accepted) begin
                done_ptr <= done_ptr + 3'd1;
            end
            if (drop_event) begin
                drop_pending <= 1'b1;
            end else if (gate_en && start_ok) begin
                drop_pending <= 1'b0;
            end else if (!last_accepted && bursts_used == 3'd0) begin
                drop_pending <= 1'b0;
            end
        end
    end

    // Gate the done position on each move
    clock_gate u_cg_done (
        .clk_in      (clk_free),
        .enable      (done_move || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_done)
    );

    always_ff @(posedge clk_done or negedge rst_n) begin
        if (!rst_n) begin
            wr_done_p <= '0;
        end else if (last_accepted) begin
            wr_done_p <= {burst_index[done_ptr[1:0]] + 28'd1, 4'd0};
        end else begin
            wr_done_p <= {drop_end, 4'd0};
        end
    end

    // Gate the end of a dropped burst on each drop
    clock_gate u_cg_drop_end (
        .clk_in      (clk_free),
        .enable      (drop_event || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_drop_end)
    );

    always_ff @(posedge clk_drop_end or negedge rst_n) begin
        if (!rst_n) begin
            drop_end <= '0;
        end else begin
            drop_end <= rs_p[31:4] + 28'd1;
        end
    end

    // Count drops on the ungated clock, so that clears while idle take effect
    sat_counter u_drop_count (
        .clk   (clk_free),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (drop_event),
        .step  (1'b1),
        .count (wr_drop_count)
    );

    sticky_flag u_drop_sticky (
        .clk   (clk_free),
        .rst_n (rst_n),
        .set   (drop_event),
        .clear (sticky_clear),
        .flag  (sticky_wr_drop)
    );

    // Drained once the run is closed and no burst is open, queued or unaccepted
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            drain_ack <= 1'b0;
        end else begin
            drain_ack <= drain_req & run_over & ~burst_open & (fifo_used == 6'd0) & (bursts_used == 3'd0) & ~drop_pending;
        end
    end

    assign in_reset = ~rst_n;

    // A reserved burst always finds room in the FIFO
    assert property (@(posedge clk) disable iff (in_reset) !(fifo_write && fifo_used == 6'(DEPTH)));

endmodule
