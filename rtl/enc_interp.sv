// Encoder interpolator

module enc_interp (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         enc_valid,
    input  logic         enc_index,
    input  logic [31:0]  enc_time,
    input  logic         cfg_enable,
    input  logic [3:0]   cfg_grid,
    input  logic [2:0]   cfg_corr_shift,
    input  logic [7:0]   cfg_dram_base,
    input  logic         run_stop,
    input  logic         smp_flush,
    input  logic         idle,
    input  logic         count_clear,
    input  logic         sticky_clear,
    output logic         tbl_rd_en,
    output logic [8:0]   tbl_rd_addr,
    input  logic [31:0]  tbl_rd_data,
    output logic         run_active,
    output logic         run_busy,
    output logic         armed,
    output logic [11:0]  rev_count,
    output logic [3:0]   g_active,
    output logic [7:0]   run_base,
    output logic         index_error,
    output logic [1:0]   index_error_rev,
    output logic         settings_copy,
    output logic [31:0]  index_error_count,
    output logic         index_error_sticky,
    output logic         bin_valid,
    input  logic         bin_ready,
    output logic [23:0]  bin_position,
    output logic [11:0]  bin_phase,
    output logic         bin_rev_first,
    output logic         bin_run_start,
    output logic [3:0]   bin_g
);

    localparam logic [10:0] LAST_LINE = 11'd2047;
    localparam int EDGE_DEPTH = 12;
    localparam int EDGE_POINTER = $clog2(EDGE_DEPTH);
    localparam int EDGE_COUNT = $clog2(EDGE_DEPTH + 1);
    localparam logic [EDGE_POINTER-1:0] EDGE_LAST = EDGE_POINTER'(EDGE_DEPTH - 1);
    localparam int QUEUE_DEPTH = 4;
    localparam logic [31:0] SKIP_DISTANCE = 32'h4000_0000;
    localparam logic [15:0] SKIP_LIMIT = 16'hFFF0;

    typedef struct packed {
        logic        index;
        logic [31:0] time_value;
    } edge_t;

    typedef struct packed {
        logic [31:0] tc;
        logic [23:0] period;
        logic [3:0]  grid;
        logic        rev_first;
        logic        run_start;
    } line_t;

    logic        pin_valid;
    logic        pin_index;
    logic [31:0] pin_time;
    logic [1:0]  pin_open;
    logic        pin_edge;

    // Both queues are packed, because the sign-off's RTL check cannot map an unpacked array that is
    // written on a clock per entry.
    edge_t [EDGE_DEPTH-1:0]  edge_queue;
    edge_t                   edge_head;
    logic [EDGE_POINTER-1:0] edge_write_ptr;
    logic [EDGE_POINTER-1:0] edge_read_ptr;
    logic [EDGE_COUNT-1:0]   edge_count;
    logic                    edge_waiting;
    logic                    edge_full;
    logic                    edge_push;
    logic                    edge_pop;
    logic [2:0]              lines_ahead;
    logic                    credit;
    logic                    pass_edge;
    logic                    skip_edge;
    logic                    release_edge;
    logic                    release_index;
    logic [31:0]             release_time;

    logic [10:0] line;
    logic [10:0] line_next;
    logic        have_period;
    logic        idle_seen;
    logic [11:0] rev;
    logic [3:0]  edge_grid;
    logic        stopping;
    logic        index_edge;
    logic        line_error;
    logic        grid_change;
    logic        rev_advance;
    logic        run_start;
    logic        edge_in_run;
    logic        copy_first;

    logic        s1_valid;
    logic        s1_run;
    logic        s1_skip;
    logic        s1_rev_first;
    logic        s1_run_start;
    logic [1:0]  s1_byte;
    logic [3:0]  s1_grid;
    logic [31:0] s1_time;

    logic        s2_valid;
    logic        s2_run;
    logic        s2_skip;
    logic        s2_rev_first;
    logic        s2_run_start;
    logic [1:0]  s2_byte;
    logic [3:0]  s2_grid;
    logic [31:0] s2_time;

    logic        s3_valid;
    logic        s3_run;
    logic        s3_skip;
    logic        s3_rev_first;
    logic        s3_run_start;
    logic [3:0]  s3_grid;
    logic [31:0] s3_tc;

    logic [7:0]  correction;
    logic [31:0] correction_offset;
    logic [31:0] tc_before;
    logic [31:0] period_full;

    line_t [QUEUE_DEPTH-1:0] queue;
    line_t       arriving;
    line_t       head;
    line_t       source;
    logic        arriving_valid;
    logic        take_line;
    logic        bypass;
    logic        active_second;
    logic        active_third;
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  queue_count;
    logic        queue_full;
    logic        queue_push;
    logic        queue_pop;
    logic        take_queued;

    logic        skip_busy;
    logic        skip_room;
    logic        skip_arriving;
    logic        skip_ready;
    logic        skip_take;
    logic        skip_marked;
    logic        mark_free;
    logic [15:0] skip_count;
    logic [3:0]  skip_grid;
    logic        mark_valid;
    logic [15:0] mark_distance;
    logic [3:0]  mark_grid;
    logic        mark_rev_first;
    logic        mark_run_start;
    line_t       skipped;

    logic        gen_busy;
    logic        head_ready;
    logic [43:0] source_start;
    logic [43:0] gen_next;
    logic [43:0] gen_time;
    logic [35:0] gen_step;
    logic [7:0]  gen_left;
    logic [3:0]  gen_grid;

    logic        clk_line;
    logic        clk_rev;
    logic        clk_index_error_count;
    logic        clk_tc_before;
    logic        clk_gen_left;
    logic        clk_gen_time;
    logic        clk_gen_step;
    logic        clk_skip;

    // Register the encoder pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_index <= 1'b0;
        end else begin
            pin_valid <= enc_valid;
            pin_index <= enc_index;
        end
    end

    always_ff @(posedge clk) begin
        pin_time <= enc_time;
    end

    // Ignore the pin register for two cycles out of reset
    // The reset synchronizer releases at the second clock edge after the reset pin rises, and the port must take
    // no edge for three cycles after that pin rises, so the first edge is taken at the fourth clock edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_open <= 2'b00;
        end else begin
            pin_open <= {pin_open[0], 1'b1};
        end
    end

    assign pin_edge = pin_valid & pin_open[1];

    // Hold raw edges until the line queue has room for every line in flight
    // Edges wait here, 33 bits each, while the resampler waits for their samples. An edge passes only
    // when the line queue can take it and every line ahead of it, and no skipped line is still waiting.
    assign lines_ahead = queue_count + 3'(s1_run & ~s1_skip) + 3'(s2_run & ~s2_skip) + 3'(s3_run & ~s3_skip)
                       - 3'(take_queued);
    assign credit = lines_ahead < 3'(QUEUE_DEPTH);

    assign edge_waiting = edge_count != '0;
    assign edge_full = edge_count == EDGE_COUNT'(EDGE_DEPTH);
    assign edge_head = edge_queue[edge_read_ptr];
    assign pass_edge = (edge_waiting | pin_edge) & credit & ~skip_busy;
    assign release_index = edge_waiting ? edge_head.index : pin_index;
    assign release_time = edge_waiting ? edge_head.time_value : pin_time;

    // Skip the oldest edge when a new one finds the raw queue full, and every later edge until the skipped lines have left
    // A skipped edge still advances the line count and the run decision, so every later line keeps its angle,
    // but its line only adds to a count of lines that leave as filler bins, because its samples are gone.
    // The resampler reads no sample while it passes filler bins, so the edges that arrive meanwhile are
    // skipped too, and the first line after them finds its samples. Above the sustained rate the count
    // can fill, and an edge that finds the raw queue full is then lost.
    assign skip_room = skip_count < SKIP_LIMIT;
    assign skip_edge = ((pin_edge & edge_full) | (skip_busy & (edge_waiting | pin_edge))) & ~pass_edge & skip_room;
    assign release_edge = pass_edge | skip_edge;

    // Write every edge into the free entry and keep it only when it cannot pass at once
    assign edge_pop = release_edge & edge_waiting;
    assign edge_push = pin_edge & (edge_waiting | ~release_edge) & (~edge_full | edge_pop);

    for (genvar i = 0; i < EDGE_DEPTH; i++) begin : g_edge_queue
        logic clk_edge_queue;

        // Gate the entry
        clock_gate u_cg_edge_queue (
            .clk_in      (clk),
            .enable      (edge_push && edge_write_ptr == EDGE_POINTER'(i)),
            .test_enable (scan_en),
            .clk_out     (clk_edge_queue)
        );

        always_ff @(posedge clk_edge_queue) begin
            edge_queue[i] <= '{index: pin_index, time_value: pin_time};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_write_ptr <= '0;
            edge_read_ptr <= '0;
            edge_count <= '0;
        end else begin
            if (edge_push) begin
                edge_write_ptr <= (edge_write_ptr == EDGE_LAST) ? '0 : edge_write_ptr + 1'b1;
            end
            if (edge_pop) begin
                edge_read_ptr <= (edge_read_ptr == EDGE_LAST) ? '0 : edge_read_ptr + 1'b1;
            end
            edge_count <= edge_count + EDGE_COUNT'(edge_push) - EDGE_COUNT'(edge_pop);
        end
    end

    // Count lines from the index edge
    assign line_next = release_index ? 11'd0 : line + 11'd1;

    // Read the correction word of the new line
    assign tbl_rd_en = release_edge;
    assign tbl_rd_addr = line_next[10:2];

    // End the run at once on a stop or when the averager is disabled
    assign stopping = run_stop | ~cfg_enable;

    // Decide the run at each edge
    assign index_edge = release_edge & release_index;
    assign line_error = index_edge & run_active & ~stopping & (line != LAST_LINE);
    assign grid_change = cfg_grid != g_active;
    assign rev_advance = index_edge & run_active & ~stopping & ~line_error & ~grid_change;
    assign run_start = index_edge & have_period & ~stopping & ~line_error & (~run_active | grid_change);
    assign edge_in_run = release_edge & ~stopping & (run_start | (run_active & ~(index_edge & (line_error | grid_change))));
    assign edge_grid = run_start ? cfg_grid : g_active;

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Gate the line count
    clock_gate u_cg_line (
        .clk_in      (clk),
        .enable      (release_edge || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_line)
    );

    always_ff @(posedge clk_line or negedge rst_n) begin
        if (!rst_n) begin
            line <= 11'd0;
        end else begin
            line <= line_next;
        end
    end

    // Gate the revolution count
    clock_gate u_cg_rev (
        .clk_in      (clk),
        .enable      ((run_start || rev_advance) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_rev)
    );

    always_ff @(posedge clk_rev or negedge rst_n) begin
        if (!rst_n) begin
            rev <= 12'd0;
        end else begin
            rev <= run_start ? 12'd0 : rev + 12'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_period <= 1'b0;
            idle_seen <= 1'b0;
            run_active <= 1'b0;
            g_active <= 4'd0;
            run_base <= 8'd0;
            index_error <= 1'b0;
            index_error_rev <= 2'd0;
        end else begin
            idle_seen <= idle;
            // Forget the last edge while disabled, while the sample count restarts and on entering idle
            // An edge released in the cycle that enters idle ends idle, so it counts for the next edge.
            if (!cfg_enable || smp_flush) begin
                have_period <= 1'b0;
            end else if (release_edge) begin
                have_period <= 1'b1;
            end else if (idle && !idle_seen) begin
                have_period <= 1'b0;
            end
            if (stopping || line_error) begin
                run_active <= 1'b0;
            end else if (run_start) begin
                run_active <= 1'b1;
            end
            // Copy the DRAM base with the grid, for every request of the run
            // A register reset that asserts at this edge can load a mix of old and zero bits, but it also
            // clears the enable, which stops the run before its first line passes the table read, so no
            // bin or request ever uses that copy and the next run start replaces it.
            if (run_start) begin
                g_active <= cfg_grid;
                run_base <= cfg_dram_base;
            end
            index_error <= line_error;
            index_error_rev <= rev[1:0];
        end
    end

    // Ask the register file to copy the settings at every index edge of a run
    // The request lasts two cycles, so that an edge of the half-rate register clock sees it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_first <= 1'b0;
            settings_copy <= 1'b0;
        end else begin
            copy_first <= run_start | rev_advance;
            settings_copy <= run_start | rev_advance | copy_first;
        end
    end

    assign armed = cfg_enable & ~run_active;
    assign rev_count = rev;

    // Gate the error count
    clock_gate u_cg_index_error_count (
        .clk_in      (clk),
        .enable      ((count_clear || line_error) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_index_error_count)
    );

    // Count at every edge of the gated clock, which passes only a clear or an error
    sat_counter u_index_error_count (
        .clk   (clk_index_error_count),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (1'b1),
        .step  (1'b1),
        .count (index_error_count)
    );

    sticky_flag u_index_error_sticky (
        .clk   (clk),
        .rst_n (rst_n),
        .set   (line_error),
        .clear (sticky_clear),
        .flag  (index_error_sticky)
    );

    // Carry the edge while the table is read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_run <= 1'b0;
            s1_skip <= 1'b0;
            s1_rev_first <= 1'b0;
            s1_run_start <= 1'b0;
            s2_valid <= 1'b0;
            s2_run <= 1'b0;
            s2_skip <= 1'b0;
            s2_rev_first <= 1'b0;
            s2_run_start <= 1'b0;
            s3_valid <= 1'b0;
            s3_run <= 1'b0;
            s3_skip <= 1'b0;
            s3_rev_first <= 1'b0;
            s3_run_start <= 1'b0;
        end else begin
            s1_valid <= release_edge;
            s1_run <= edge_in_run;
            s1_skip <= skip_edge;
            s1_rev_first <= run_start | rev_advance;
            s1_run_start <= run_start;
            s2_valid <= s1_valid;
            s2_run <= s1_run & ~stopping;
            s2_skip <= s1_skip;
            s2_rev_first <= s1_rev_first;
            s2_run_start <= s1_run_start;
            s3_valid <= s2_valid;
            s3_run <= s2_run & ~stopping;
            s3_skip <= s2_skip;
            s3_rev_first <= s2_rev_first;
            s3_run_start <= s2_run_start;
        end
    end

    // Correct the edge time by the line table
    assign correction = tbl_rd_data[8*s2_byte +: 8];
    assign correction_offset = {{24{correction[7]}}, correction} << cfg_corr_shift;

    always_ff @(posedge clk) begin
        s1_byte <= line_next[1:0];
        s1_grid <= edge_grid;
        s1_time <= release_time;
        s2_byte <= s1_byte;
        s2_grid <= s1_grid;
        s2_time <= s1_time;
        s3_grid <= s2_grid;
        s3_tc <= s2_time + correction_offset;
    end

    // Gate the time of the last edge
    clock_gate u_cg_tc_before (
        .clk_in      (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .clk_out     (clk_tc_before)
    );

    always_ff @(posedge clk_tc_before) begin
        tc_before <= s3_tc;
    end

    // Measure the line period, limited to 24 bits
    assign period_full = s3_tc - tc_before;

    // Queue the lines or pass one straight to an idle generator
    assign arriving_valid = s3_run & ~s3_skip & ~stopping;
    assign arriving.tc = s3_tc;
    assign arriving.period = (period_full[31:24] != 8'd0) ? 24'hFF_FFFF : period_full[23:0];
    assign arriving.grid = s3_grid;
    assign arriving.rev_first = s3_rev_first;
    assign arriving.run_start = s3_run_start;

    assign head = queue[read_ptr];
    assign head_ready = queue_count != 3'd0;
    assign source = head_ready ? head : (arriving_valid ? arriving : skipped);
    assign gen_busy = gen_left != 8'd0;
    assign take_line = bin_ready & ~gen_busy & (head_ready | arriving_valid | skip_ready);
    assign take_queued = take_line & (head_ready | arriving_valid);
    assign bypass = take_line & ~head_ready & arriving_valid;
    assign queue_full = queue_count == 3'(QUEUE_DEPTH);
    assign queue_push = arriving_valid & ~bypass;
    assign queue_pop = take_line & head_ready;

    // Count the skipped lines, which follow every queued line
    // A skipped line is given a time far behind the last edge and no period, so that all its bins are
    // filler bins that the resampler passes at once. One skipped index edge keeps its marks and its G.
    assign skip_busy = (skip_count != 16'd0) | (s1_run & s1_skip) | (s2_run & s2_skip) | (s3_run & s3_skip);
    assign skip_arriving = s3_run & s3_skip & ~stopping;
    assign skip_ready = skip_count != 16'd0;
    assign skip_take = take_line & ~head_ready & ~arriving_valid;
    assign skip_marked = mark_valid & (mark_distance == 16'd0);
    assign mark_free = ~mark_valid | (skip_take & skip_marked);

    assign skipped.tc = tc_before - SKIP_DISTANCE;
    assign skipped.period = 24'd0;
    assign skipped.grid = skip_marked ? mark_grid : skip_grid;
    assign skipped.rev_first = skip_marked & mark_rev_first;
    assign skipped.run_start = skip_marked & mark_run_start;

    // Gate the skip count and the mark
    clock_gate u_cg_skip (
        .clk_in      (clk),
        .enable      ((stopping || skip_arriving || skip_take) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_skip)
    );

    always_ff @(posedge clk_skip or negedge rst_n) begin
        if (!rst_n) begin
            skip_count <= 16'd0;
            skip_grid <= 4'd0;
            mark_valid <= 1'b0;
            mark_distance <= 16'd0;
            mark_grid <= 4'd0;
            mark_rev_first <= 1'b0;
            mark_run_start <= 1'b0;
        end else if (stopping) begin
            skip_count <= 16'd0;
            mark_valid <= 1'b0;
        end else begin
            skip_count <= skip_count + 16'(skip_arriving) - 16'(skip_take);
            if (skip_take && skip_marked) begin
                skip_grid <= mark_grid;
            end else if (skip_arriving && !mark_valid && !s3_rev_first && !s3_run_start) begin
                skip_grid <= s3_grid;
            end
            if (skip_arriving && (s3_rev_first || s3_run_start) && mark_free) begin
                mark_valid <= 1'b1;
                mark_distance <= skip_count - 16'(skip_take);
                mark_grid <= s3_grid;
                mark_rev_first <= s3_rev_first;
                mark_run_start <= s3_run_start;
            end else if (skip_take) begin
                mark_valid <= mark_valid & ~skip_marked;
                mark_distance <= mark_distance - 16'(mark_valid & ~skip_marked);
            end
        end
    end

    // Write every arriving line into the free entry, so that the write does not wait for the generator
    // The credit keeps that entry free, and the pointer moves only when the line stays.
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
        logic clk_queue;

        // Gate the entry
        clock_gate u_cg_queue (
            .clk_in      (clk),
            .enable      (arriving_valid && write_ptr == 2'(i)),
            .test_enable (scan_en),
            .clk_out     (clk_queue)
        );

        always_ff @(posedge clk_queue) begin
            queue[i] <= arriving;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            queue_count <= 3'd0;
        end else if (stopping) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (queue_pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    // Offer 2^G bins per line, the first at the line's own time
    // The offer is combinational because the resampler registers it, which keeps the bin loop inside the resampler.
    assign source_start = {source.tc, 12'd0};
    assign gen_next = gen_time + 44'(gen_step);

    assign bin_valid = ~stopping & (gen_busy | head_ready | arriving_valid | skip_ready);
    assign {bin_position, bin_phase} = gen_busy ? gen_next[43:8] : source_start[43:8];
    assign bin_rev_first = ~gen_busy & source.rev_first;
    assign bin_run_start = ~gen_busy & source.run_start;
    assign bin_g = gen_busy ? gen_grid : source.grid;

    // Gate the bins left of the line
    clock_gate u_cg_gen_left (
        .clk_in      (clk),
        .enable      ((stopping || (bin_ready && (gen_busy || take_line))) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_gen_left)
    );

    always_ff @(posedge clk_gen_left or negedge rst_n) begin
        if (!rst_n) begin
            gen_left <= 8'd0;
        end else if (stopping) begin
            gen_left <= 8'd0;
        end else if (gen_busy) begin
            gen_left <= gen_left - 8'd1;
        end else begin
            gen_left <= 8'((9'd1 << source.grid) - 9'd1);
        end
    end

    // Gate the bin time and the line's step
    clock_gate u_cg_gen_time (
        .clk_in      (clk),
        .enable      (bin_ready),
        .test_enable (scan_en),
        .clk_out     (clk_gen_time)
    );

    clock_gate u_cg_gen_step (
        .clk_in      (clk),
        .enable      (bin_ready && !gen_busy),
        .test_enable (scan_en),
        .clk_out     (clk_gen_step)
    );

    always_ff @(posedge clk_gen_time) begin
        gen_time <= gen_busy ? gen_next : source_start;
    end

    // Scale the period to the bin step, (P << 12) >> G
    always_ff @(posedge clk_gen_step) begin
        gen_step <= {source.period, 12'd0} >> source.grid;
        gen_grid <= source.grid;
    end

    // Follow the run with the edge in the period stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_second <= 1'b0;
            active_third <= 1'b0;
        end else begin
            active_second <= run_active & ~stopping;
            active_third <= active_second & ~stopping;
        end
    end

    // Hold off the idle sample drop from the period stage of the first edge until the last bin has left
    // Starting two cycles after the run decision keeps the FIFO low at full rate and still keeps every sample that an edge at the lag bound needs.
    assign run_busy = active_third | s3_run | head_ready | gen_busy | skip_ready;

    // Check that the credit keeps every line that enters the queue
    always_comb begin
        if (rst_n) begin
            assert (!(queue_push && queue_full));
            assert (edge_count <= EDGE_COUNT'(EDGE_DEPTH));
            assert (!(arriving_valid && skip_ready));
            assert (!(skip_arriving && skip_count == 16'hFFFF));
            assert (!(pin_edge && edge_full && !edge_pop && skip_room));
        end
    end

endmodule
