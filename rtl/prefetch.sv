// Prior revolution prefetch

module prefetch #(
    parameter int CHANNELS = 4,
    localparam int BIN_BITS = 16 * CHANNELS,
    localparam int BEAT_BITS = 4 * BIN_BITS
) (
    input  logic                  clk,
    input  logic                  clk_free,
    input  logic                  rst_n,
    input  logic                  gate_en,
    input  logic                  scan_en,

    // Resampler output register
    input  logic                  rs_valid,
    input  logic [31:0]           rs_p,
    input  logic                  rs_run_start,
    input  logic [3:0]            rs_g,

    // Run state, writer position and settings
    input  logic                  run_active,
    input  logic                  drain_req,
    input  logic [31:0]           wr_done_p,
    input  logic [7:0]            run_base,

    // DRAM read ports
    output logic                  dram_rd_req_valid,
    input  logic                  dram_rd_req_ready,
    output logic [31:0]           dram_rd_req_addr,
    input  logic                  dram_rd_ret_valid,
    output logic                  dram_rd_ret_ready,
    input  logic [BEAT_BITS-1:0]  dram_rd_ret_data,

    // Buffer writes and tags
    output logic [2:0]            buf_wr_en,
    output logic [26:0]           buf_wr_addr,
    output logic [3*BIN_BITS-1:0] buf_wr_even,
    output logic [3*BIN_BITS-1:0] buf_wr_odd,
    output logic [2:0]            group_done,
    output logic                  tag_clear,

    output logic                  drain_ack
);

    localparam logic [31:0] LEAD = 32'd1008;
    localparam logic [31:0] MARGIN = 32'd16;
    localparam logic [9:0]  KEEP_SPAN = 10'd992;
    localparam logic [9:0]  OUTSTANDING_LIMIT = 10'd1023;

    // Bits of p at and above revolution bit offset, for grid g
    function automatic logic [31:0] rev_mask(input logic [3:0] g, input logic [4:0] offset);
        rev_mask = 32'hffff_ffff << (5'd11 + {1'b0, g} + offset);
    endfunction

    // Revolution number modulo 4
    function automatic logic [1:0] rev_low(input logic [31:0] p, input logic [3:0] g);
        logic [31:0] shifted;
        shifted = p >> (5'd11 + {1'b0, g});
        rev_low = shifted[1:0];
    endfunction

    // Revolution number is at least count
    function automatic logic rev_at_least(input logic [31:0] p, input logic [3:0] g, input logic [1:0] count);
        case (count)
            2'd1: rev_at_least = |(p & rev_mask(g, 5'd0));
            2'd2: rev_at_least = |(p & rev_mask(g, 5'd1));
            2'd3: rev_at_least = (|(p & rev_mask(g, 5'd2))) | (rev_low(p, g) == 2'd3);
            default: rev_at_least = 1'b1;
        endcase
    endfunction

    // Group q of slot d has a later slot to request
    function automatic logic more_slots(input logic [28:0] group, input logic [1:0] slot, input logic [3:0] g);
        more_slots = ((slot == 2'd1) & rev_at_least({group, 3'b000}, g, 2'd2))
                   | ((slot == 2'd2) & rev_at_least({group, 3'b000}, g, 2'd3));
    endfunction

    // Room in a slot's staging for a beat two edges on.
    // The staging holds two beats and writes half a beat per cycle, so in half-beat units it
    // holds 2 x count - half now; arriving is the beat in the input register for this slot,
    // following is a beat that may be accepted at the next edge.
    function automatic logic stage_room(input logic [1:0] count, input logic half, input logic arriving, input logic following);
        logic at_most_one;
        logic at_most_three;
        at_most_one = (count == 2'd0) | ((count == 2'd1) & half);
        at_most_three = ~((count == 2'd2) & ~half);
        if (following) begin
            stage_room = arriving ? at_most_one : at_most_three;
        end else begin
            stage_room = arriving ? at_most_three : 1'b1;
        end
    endfunction

    // Run tracking
    logic [31:0]          next_p;
    logic [31:0]          lead_limit;
    logic [31:0]          keep_limit;
    logic [3:0]           run_g;
    logic [7:0]           walk_base;
    logic [28:0]          run_n8;
    logic [28:0]          run_step;
    logic                 resync;
    logic                 resync_pending;
    logic [28:0]          start_first;
    logic                 start_in_run;
    logic [28:0]          start_group;
    logic [28:0]          start_prior;
    logic                 walk_armed;
    logic [28:0]          done_group;
    logic                 clk_next_p;
    logic                 clk_start;

    // Request walk, in units of 8 bins
    logic [28:0]          walk_group;
    logic [1:0]           walk_slot;
    logic [28:0]          walk_prior;
    logic                 walk_more;
    logic [28:0]          walk_group_next;
    logic                 walk_wrap;
    logic                 walk_load;
    logic                 walk_group_load;
    logic                 clk_walk;
    logic                 clk_walk_group;
    logic [31:0]          lead_diff;
    logic [28:0]          done_diff;
    logic                 push;
    logic [31:0]          prior_p;
    logic [31:0]          prior_angle;
    logic [25:0]          push_addr;

    // Request queue between the walk and the port
    // The queue entries and the staging data are packed arrays, because the sign-off's RTL check
    // reads an unpacked array that is written on a clock per entry as a memory, which it cannot map.
    logic [1:0][25:0]     queue_addr;
    logic [1:0]           queue_wp;
    logic [1:0]           queue_rp;
    logic                 queue_empty;
    logic                 queue_full;
    logic [25:0]          req_addr;

    // Returns
    logic                 ret_valid_in;
    logic                 ret_ready_last;
    logic [BEAT_BITS-1:0] ret_data_in;
    logic                 beat_in;
    logic                 beat_half;
    logic                 beat_done;
    logic [9:0]           outstanding;
    logic [9:0]           outstanding_next;
    logic [9:0]           drop_count;
    logic                 drop_active;
    logic                 real_in;
    logic                 drop_load;
    logic                 clk_drop_count;

    // Replay of the walk for returns
    logic [28:0]          replay_group;
    logic [1:0]           replay_slot;
    logic                 replay_more;
    logic [1:0]           replay_next_slot;
    logic [28:0]          replay_group_next;
    logic                 replay_group_load;
    logic                 clk_replay_group;
    logic [31:0]          keep_diff;
    logic                 in_window;
    logic                 keep_group;
    logic                 keep_beat;

    // Staging, two beats a slot
    logic [2:0][1:0][BEAT_BITS-1:0] stage_data;
    logic [6:0]           stage_group [3][2];
    logic                 stage_beat [3][2];
    logic [1:0]           stage_count [3];
    logic                 stage_head [3];
    logic                 stage_tail [3];
    logic                 stage_half [3];
    logic [2:0]           stage_push;
    logic [2:0]           stage_write;
    logic [2:0]           stage_pop;

    // Return ready
    logic                 expect_half;
    logic [1:0]           slot_first;
    logic [1:0]           slot_second;
    logic [2:0]           arriving;
    logic                 room_first;
    logic                 room_second;
    logic                 ready_next;
    logic                 in_reset;

    // Track the resampler's next bin
    assign resync = rs_valid & (rs_run_start | (rs_p != next_p));

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Every gate of the unit takes the free clock and the unit's enable, so that the clock tree can stand
    // it beside the controller as the root of its own region; the unit's root gate still clocks the rest.
    // Gate the tracking on every bin
    clock_gate u_cg_next_p (
        .clk_in      (clk_free),
        .enable      (gate_en & (rs_valid || !rst_n)),
        .test_enable (scan_en),
        .clk_out     (clk_next_p)
    );

    always_ff @(posedge clk_next_p or negedge rst_n) begin
        if (!rst_n) begin
            next_p <= '0;
            lead_limit <= LEAD;
            keep_limit <= MARGIN;
        end else begin
            next_p <= rs_p + 32'd1;
            lead_limit <= rs_p + LEAD + 32'd1;
            keep_limit <= rs_p + MARGIN + 32'd1;
        end
    end

    // Restart the walk at a run start or any jump of p, from the first group the
    // returns can still keep; the start is worked out in the cycle after
    clock_gate u_cg_start (
        .clk_in      (clk_free),
        .enable      (gate_en & (resync || !rst_n)),
        .test_enable (scan_en),
        .clk_out     (clk_start)
    );

    always_ff @(posedge clk_start or negedge rst_n) begin
        if (!rst_n) begin
            run_g <= 4'd0;
            walk_base <= 8'd0;
            start_first <= '0;
        end else begin
            run_g <= rs_g;
            start_first <= rs_p[31:3] + 29'd3;

            // Take the run's base at its first bin; the walk of an ended run goes on at its own base
            if (rs_run_start) begin
                walk_base <= run_base;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync_pending <= 1'b0;
            walk_armed <= 1'b0;
        end else begin
            resync_pending <= resync;
            walk_armed <= run_active & (walk_armed | resync);
        end
    end

    // Clear the buffer's tags in the cycle after a resync
    assign tag_clear = resync_pending;

    assign run_n8 = 29'd256 << run_g;
    assign run_step = 29'd1 - run_n8;
    assign start_in_run = rev_at_least({start_first, 3'b000}, run_g, 2'd1);
    assign start_group = start_in_run ? start_first : run_n8;
    assign start_prior = start_in_run ? start_first - run_n8 : 29'd0;

    // Walk groups in bin order, slots 1 to 3 of each, skipping priors before the run
    assign walk_more = more_slots(walk_group, walk_slot, run_g);
    assign walk_group_next = walk_group + 29'd1;
    assign walk_wrap = walk_group_next == 29'd0;

    // Step the slot and prior at every request, and the group after its last slot
    assign walk_load = resync_pending | push;
    assign walk_group_load = resync_pending | (push & ~walk_more);

    // Gate the slot and prior
    clock_gate u_cg_walk (
        .clk_in      (clk_free),
        .enable      (gate_en & (walk_load || !rst_n)),
        .test_enable (scan_en),
        .clk_out     (clk_walk)
    );

    always_ff @(posedge clk_walk or negedge rst_n) begin
        if (!rst_n) begin
            walk_slot <= 2'd1;
            walk_prior <= 29'd0;
        end else if (resync_pending) begin
            walk_slot <= 2'd1;
            walk_prior <= start_prior;
        end else if (walk_more) begin
            walk_slot <= walk_slot + 2'd1;
            walk_prior <= walk_prior - run_n8;
        end else if (walk_wrap) begin
            walk_slot <= 2'd1;
            walk_prior <= 29'd0;
        end else begin
            walk_slot <= 2'd1;
            walk_prior <= walk_group + run_step;
        end
    end

    // Gate the group
    clock_gate u_cg_walk_group (
        .clk_in      (clk_free),
        .enable      (gate_en & (walk_group_load || !rst_n)),
        .test_enable (scan_en),
        .clk_out     (clk_walk_group)
    );

    always_ff @(posedge clk_walk_group or negedge rst_n) begin
        if (!rst_n) begin
            walk_group <= 29'd256;
        end else if (resync_pending) begin
            walk_group <= start_group;
        end else if (walk_wrap) begin
            walk_group <= run_n8;
        end else begin
            walk_group <= walk_group_next;
        end
    end

    // Request once the group is within the lead and the writer is past the prior group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_group <= '0;
        end else begin
            done_group <= wr_done_p[31:3];
        end
    end

    assign lead_diff = {walk_group, 3'b000} - lead_limit;
    assign done_diff = done_group + ~walk_prior;
    assign push = walk_armed & ~resync_pending & run_active & ~drain_req & ~queue_full
                & (outstanding != OUTSTANDING_LIMIT) & lead_diff[31] & ~done_diff[28];

    assign prior_p = {walk_prior, 3'b000};
    assign prior_angle = prior_p & ~rev_mask(run_g, 5'd0);
    assign push_addr = {walk_base, rev_low(prior_p, run_g), prior_angle[18:3]};

    // Request queue, written on the gated clock and read by the port
    assign queue_empty = queue_wp == queue_rp;
    assign queue_full = (queue_wp[1] != queue_rp[1]) & (queue_wp[0] == queue_rp[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wp <= 2'd0;
        end else if (push) begin
            queue_wp <= queue_wp + 2'd1;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_queue
        logic clk_queue;

        // Gate each queue entry
        clock_gate u_cg_queue (
            .clk_in      (clk_free),
            .enable      (gate_en & (push & (queue_wp[0] == 1'(i)))),
            .test_enable (scan_en),
            .clk_out     (clk_queue)
        );

        always_ff @(posedge clk_queue) begin
            queue_addr[i] <= push_addr;
        end
    end

    // Request port on the ungated clock, held idle while gated
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            dram_rd_req_valid <= 1'b0;
            queue_rp <= 2'd0;
            req_addr <= '0;
        end else if (!gate_en) begin
            dram_rd_req_valid <= 1'b0;
        end else if (dram_rd_req_ready || !dram_rd_req_valid) begin
            dram_rd_req_valid <= ~queue_empty;
            req_addr <= queue_addr[queue_rp[0]];
            if (!queue_empty) begin
                queue_rp <= queue_rp + 2'd1;
            end
        end
    end

    assign dram_rd_req_addr = {req_addr, 6'd0};

    // Return port on the ungated clock; a beat is taken when valid met the ready of the last cycle
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid_in <= 1'b0;
            ret_ready_last <= 1'b0;
            dram_rd_ret_ready <= 1'b0;
        end else begin
            ret_valid_in <= dram_rd_ret_valid;
            ret_ready_last <= dram_rd_ret_ready;
            dram_rd_ret_ready <= gate_en & ready_next;
        end
    end

    always_ff @(posedge clk) begin
        ret_data_in <= dram_rd_ret_data;
    end

    assign beat_in = ret_valid_in & ret_ready_last;
    assign beat_done = beat_in & beat_half;

    // Count requests from the queue to their second beat; at a resync every request still
    // out belongs to the old walk and its beats are dropped as they arrive
    assign outstanding_next = outstanding + 10'(push) - 10'(beat_done);
    assign drop_active = drop_count != 10'd0;
    assign real_in = beat_in & ~drop_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
            beat_half <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            beat_half <= beat_half ^ beat_in;
        end
    end

    assign drop_load = resync | (beat_done & drop_active);

    // Gate the drop count
    clock_gate u_cg_drop_count (
        .clk_in      (clk_free),
        .enable      (gate_en & (drop_load || !rst_n)),
        .test_enable (scan_en),
        .clk_out     (clk_drop_count)
    );

    always_ff @(posedge clk_drop_count or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else if (resync) begin
            drop_count <= outstanding_next;
        end else begin
            drop_count <= drop_count - 10'd1;
        end
    end

    // Replay the walk to name each returned group
    assign replay_more = more_slots(replay_group, replay_slot, run_g);
    assign replay_next_slot = replay_more ? replay_slot + 2'd1 : 2'd1;
    assign replay_group_next = replay_group + 29'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_slot <= 2'd1;
        end else if (resync_pending) begin
            replay_slot <= 2'd1;
        end else if (real_in && beat_half) begin
            replay_slot <= replay_next_slot;
        end
    end

    assign replay_group_load = resync_pending | (real_in & beat_half & ~replay_more);

    // Gate the replayed group
    clock_gate u_cg_replay_group (
        .clk_in      (clk_free),
        .enable      (gate_en & (replay_group_load || !rst_n)),
        .test_enable (scan_en),
        .clk_out     (clk_replay_group)
    );

    always_ff @(posedge clk_replay_group or negedge rst_n) begin
        if (!rst_n) begin
            replay_group <= 29'd256;
        end else if (resync_pending) begin
            replay_group <= start_group;
        end else begin
            replay_group <= (replay_group_next == 29'd0) ? run_n8 : replay_group_next;
        end
    end

    // Keep a beat only while its group is at least 16 bins ahead of the next bin and
    // within the lead, and the second beat only with the first
    assign keep_diff = {replay_group, 3'b000} - keep_limit;
    assign in_window = (keep_diff[31:10] == 22'd0) & (keep_diff[9:0] <= KEEP_SPAN);
    assign keep_beat = real_in & in_window & (~beat_half | keep_group);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_group <= 1'b0;
        end else if (real_in && !beat_half) begin
            keep_group <= in_window;
        end
    end

    // Stage kept beats by slot and write two bins a cycle into both banks
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            stage_push[k] = keep_beat & (replay_slot == 2'(k + 1));
            stage_write[k] = (stage_count[k] != 2'd0) & ~resync;
            stage_pop[k] = stage_write[k] & stage_half[k];
        end
    end

    for (genvar k = 0; k < 3; k++) begin : g_stage
        for (genvar e = 0; e < 2; e++) begin : g_entry
            logic entry_push;
            logic clk_data;
            logic clk_group;

            assign entry_push = stage_push[k] & (stage_tail[k] == 1'(e));

            // Gate the entry's beat
            clock_gate u_cg_data (
                .clk_in      (clk_free),
                .enable      (gate_en & entry_push),
                .test_enable (scan_en),
                .clk_out     (clk_data)
            );

            always_ff @(posedge clk_data) begin
                stage_data[k][e] <= ret_data_in;
            end

            // Gate the group and beat number apart from the data, because a resync stops
            // their write but not the data's
            clock_gate u_cg_group (
                .clk_in      (clk_free),
                .enable      (gate_en & ((entry_push & ~resync) || !rst_n)),
                .test_enable (scan_en),
                .clk_out     (clk_group)
            );

            always_ff @(posedge clk_group or negedge rst_n) begin
                if (!rst_n) begin
                    stage_group[k][e] <= '0;
                    stage_beat[k][e] <= 1'b0;
                end else begin
                    stage_group[k][e] <= replay_group[6:0];
                    stage_beat[k][e] <= beat_half;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                stage_count[k] <= 2'd0;
                stage_head[k] <= 1'b0;
                stage_tail[k] <= 1'b0;
                stage_half[k] <= 1'b0;
            end
        end else if (resync) begin
            for (int k = 0; k < 3; k++) begin
                stage_count[k] <= 2'd0;
                stage_head[k] <= 1'b0;
                stage_tail[k] <= 1'b0;
                stage_half[k] <= 1'b0;
            end
        end else begin
            for (int k = 0; k < 3; k++) begin
                if (stage_push[k]) begin
                    stage_tail[k] <= ~stage_tail[k];
                end
                stage_count[k] <= stage_count[k] + 2'(stage_push[k]) - 2'(stage_pop[k]);
                if (stage_pop[k]) begin
                    stage_head[k] <= ~stage_head[k];
                end
                if (stage_write[k]) begin
                    stage_half[k] <= ~stage_half[k];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            buf_wr_en[k] = stage_write[k];
            buf_wr_addr[9*k +: 9] = {stage_group[k][stage_head[k]], stage_beat[k][stage_head[k]], stage_half[k]};
            buf_wr_even[BIN_BITS*k +: BIN_BITS] = stage_data[k][stage_head[k]][2*BIN_BITS*stage_half[k] +: BIN_BITS];
            buf_wr_odd[BIN_BITS*k +: BIN_BITS] = stage_data[k][stage_head[k]][2*BIN_BITS*stage_half[k]+BIN_BITS +: BIN_BITS];
            group_done[k] = stage_pop[k] & stage_beat[k][stage_head[k]];
        end
    end

    // Offer the next beat only if its slot will have room when it arrives. The beat taken
    // at the next edge, if any, and the one after both count; slots come from the replay.
    assign expect_half = drop_active ? 1'b0 : beat_half;
    assign slot_first = (real_in & beat_half) ? replay_next_slot : replay_slot;
    assign slot_second = (real_in | expect_half) ? replay_next_slot : replay_slot;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            arriving[k] = real_in & (replay_slot == 2'(k + 1));
        end
    end

    assign room_first = stage_room(stage_count[slot_first - 2'd1], stage_half[slot_first - 2'd1],
                                   arriving[slot_first - 2'd1], 1'b0);
    assign room_second = stage_room(stage_count[slot_second - 2'd1], stage_half[slot_second - 2'd1],
                                    arriving[slot_second - 2'd1], slot_first == slot_second);
    assign ready_next = room_first & (~dram_rd_ret_ready | room_second);

    // Drained once no read is out and the staging is empty
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            drain_ack <= 1'b0;
        end else begin
            drain_ack <= drain_req & (outstanding == 10'd0)
                       & (stage_count[0] == 2'd0) & (stage_count[1] == 2'd0) & (stage_count[2] == 2'd0);
        end
    end

    assign in_reset = ~rst_n;

    // Staging never takes a beat beyond its two entries
    // A resync holds off the pop but also clears the counts and discards the arriving beat, so a full slot
    // may meet a beat in that cycle.
    for (genvar k = 0; k < 3; k++) begin : gen_stage_check
        assert property (@(posedge clk) disable iff (in_reset) !(stage_push[k] && !stage_pop[k] && stage_count[k] == 2'd2 && !resync));
    end

endmodule
