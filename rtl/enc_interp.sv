// Encoder interpolator

module enc_interp #(
    parameter int COPY_DEPTH = 17,
    parameter int COPY_POINTER = $clog2(COPY_DEPTH)
) (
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
    output logic [COPY_POINTER-1:0] settings_row,
    output logic [COPY_POINTER-1:0] settings_read,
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
    localparam int MARK_DEPTH = 16;
    localparam int MARK_POINTER = $clog2(MARK_DEPTH);
    localparam int MARK_COUNT = $clog2(MARK_DEPTH + 1);
    localparam int COPY_COUNT = $clog2(COPY_DEPTH + 1);
    localparam logic [COPY_POINTER-1:0] COPY_LAST = COPY_POINTER'(COPY_DEPTH - 1);

    typedef struct packed {
        logic        index;
        logic [31:0] time_value;
    } edge_t;

    typedef struct packed {
        logic [15:0] distance;
        logic [3:0]  grid;
        logic        run_start;
    } mark_t;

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

    logic        skip_mode;
    logic        skip_room;
    logic        skip_arriving;
    logic        skip_ready;
    logic        skip_source;
    logic        take_skip;
    logic        take_real;
    logic        take_tail;
    logic        lead_first;
    logic        skip_marked;
    logic [15:0] skip_count;
    logic [15:0] skip_tail;
    logic        tail_ready;
    logic [15:0] lead_in;
    logic [QUEUE_DEPTH-1:0][1:0] queue_lead;
    logic [1:0]  head_lead;
    logic [3:0]  skip_grid;
    line_t       skipped;

    logic        candidate_index;
    logic        candidate_error;
    logic        candidate_marked;
    logic [1:0]  marks_in_flight;
    logic        mark_room;
    logic        mark_push;
    logic        mark_pop;
    mark_t [MARK_DEPTH-1:0] mark_queue;
    mark_t       mark_head;
    logic [MARK_POINTER-1:0] mark_write_ptr;
    logic [MARK_POINTER-1:0] mark_read_ptr;
    logic [MARK_COUNT-1:0]   mark_count;
    logic        mark_waiting;
    logic [15:0] mark_tail;
    logic [15:0] head_taken;
    logic        copy_request;
    logic        first_taken;
    logic [COPY_COUNT-1:0]   copy_count;
    logic [COPY_POINTER-1:0] copy_write_ptr;
    logic [COPY_POINTER-1:0] copy_read_ptr;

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
    assign skip_ready = skip_count != 16'd0;
    assign pass_edge = (edge_waiting | pin_edge) & credit & ~(skip_mode & skip_ready);
    assign release_index = edge_waiting ? edge_head.index : pin_index;
    assign release_time = edge_waiting ? edge_head.time_value : pin_time;

    // Skip the oldest edge when a new one finds the raw queue full, and every later edge until one finds no skipped line waiting
    // A skipped edge still advances the line count and the run decision, so every later line keeps its angle,
    // but its line only adds to a count of lines that leave as filler bins, because its samples are gone.
    // Skipping ends at the first edge that leaves while the count is empty, even with skipped edges still in
    // the three edge stages, because at G = 1 an edge arrives every two or three cycles and one is nearly always
    // in flight. The line of that edge then waits behind them. Above the sustained rate the count can fill,
    // and an edge that finds the raw queue full is then lost, as is one that finds the mark queue full.
    assign candidate_index = edge_waiting ? edge_head.index : pin_index;
    assign candidate_error = run_active & (line != LAST_LINE);
    assign candidate_marked = candidate_index & ~stopping & ~candidate_error
                            & ((have_period & (~run_active | grid_change)) | (run_active & ~grid_change));
    assign marks_in_flight = 2'(s1_run & s1_skip & s1_rev_first) + 2'(s2_run & s2_skip & s2_rev_first)
                           + 2'(s3_run & s3_skip & s3_rev_first);
    assign mark_room = 7'(mark_count) + 7'(marks_in_flight) < 7'(MARK_DEPTH);
    assign skip_room = (skip_count < SKIP_LIMIT) & (~candidate_marked | mark_room);
    assign skip_edge = ((pin_edge & edge_full) | (skip_mode & (edge_waiting | pin_edge))) & ~pass_edge & skip_room;
    assign release_edge = pass_edge | skip_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_mode <= 1'b0;
        end else if (stopping || pass_edge) begin
            skip_mode <= 1'b0;
        end else if (skip_edge) begin
            skip_mode <= 1'b1;
        end
    end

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
    assign copy_request = run_start | rev_advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_first <= 1'b0;
            settings_copy <= 1'b0;
        end else begin
            copy_first <= copy_request;
            settings_copy <= copy_request | copy_first;
        end
    end

    // Keep one settings copy for each revolution that is copied and whose first bin has not left the generator
    // The register file writes the copy into row settings_row at its clock edge inside the request. The first
    // bin of the oldest waiting revolution points settings_read at that row, which the weighting and the threshold
    // stage load as the bin reaches them, within 20 cycles and long before the next revolution's first bin.
    // At most 16 marked index edges wait, with either an index line in the line queue ahead of them or a
    // revolution whose first bin is still on its way, so 17 rows are never short: an index line in the queue
    // has at most 15 lines ahead of it, so it is never within the revolution whose first bin has just left.
    // A stop drops the waiting copies but keeps the row of a first bin already taken.
    assign first_taken = take_line & source.rev_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_count <= '0;
            copy_write_ptr <= '0;
            copy_read_ptr <= '0;
            settings_row <= '0;
            settings_read <= '0;
        end else if (stopping) begin
            copy_count <= '0;
            copy_read_ptr <= copy_write_ptr;
        end else begin
            if (copy_request) begin
                settings_row <= copy_write_ptr;
                copy_write_ptr <= (copy_write_ptr == COPY_LAST) ? '0 : copy_write_ptr + 1'b1;
            end
            if (first_taken) begin
                settings_read <= copy_read_ptr;
                copy_read_ptr <= (copy_read_ptr == COPY_LAST) ? '0 : copy_read_ptr + 1'b1;
            end
            copy_count <= copy_count + COPY_COUNT'(copy_request) - COPY_COUNT'(first_taken);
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

    // Take the skipped lines in their place: those ahead of the head line first, those behind every queued line last
    assign head = queue[read_ptr];
    assign head_ready = queue_count != 3'd0;
    assign head_lead = queue_lead[read_ptr];
    assign tail_ready = skip_tail != 16'd0;
    assign lead_first = head_ready & (head_lead != 2'd0);
    assign skip_source = lead_first | (~head_ready & tail_ready);
    assign source = skip_source ? skipped : (head_ready ? head : arriving);
    assign gen_busy = gen_left != 8'd0;
    assign take_line = bin_ready & ~gen_busy & (head_ready | arriving_valid | tail_ready);
    assign take_skip = take_line & skip_source;
    assign take_tail = take_skip & ~head_ready;
    assign take_real = take_line & ~skip_source;
    assign take_queued = take_real;
    assign bypass = take_real & ~head_ready;
    assign queue_full = queue_count == 3'(QUEUE_DEPTH);
    assign queue_push = arriving_valid & ~bypass;
    assign queue_pop = take_real & head_ready;

    // Count the skipped lines
    // A skipped line is given a time far behind the last edge and no period, so that all its bins are
    // filler bins that the resampler passes at once. A line that arrives while skipped lines wait behind
    // every queued line takes them as its lead, and the count behind the queue starts again from zero.
    assign skip_arriving = s3_run & s3_skip & ~stopping;
    assign lead_in = skip_tail - 16'(take_tail);

    assign skipped.tc = tc_before - SKIP_DISTANCE;
    assign skipped.period = 24'd0;
    assign skipped.grid = skip_marked ? mark_head.grid : skip_grid;
    assign skipped.rev_first = skip_marked;
    assign skipped.run_start = skip_marked & mark_head.run_start;

    // Mark every skipped index edge of a run with its place among the skipped lines, its G and its run start
    // The queue holds the marks of 16 index edges, and a skipped index edge that finds it full waits in the
    // pin queue. Each mark counts the skipped lines between it and the mark before it.
    assign mark_waiting = mark_count != '0;
    assign mark_head = mark_queue[mark_read_ptr];
    assign skip_marked = mark_waiting & (head_taken == mark_head.distance);
    assign mark_push = skip_arriving & s3_rev_first;
    assign mark_pop = take_skip & skip_marked;

    for (genvar i = 0; i < MARK_DEPTH; i++) begin : g_mark_queue
        logic clk_mark_queue;

        // Gate the entry
        clock_gate u_cg_mark_queue (
            .clk_in      (clk),
            .enable      (mark_push && mark_write_ptr == MARK_POINTER'(i)),
            .test_enable (scan_en),
            .clk_out     (clk_mark_queue)
        );

        always_ff @(posedge clk_mark_queue) begin
            mark_queue[i] <= '{distance: mark_tail - 16'(take_skip & ~mark_waiting), grid: s3_grid, run_start: s3_run_start};
        end
    end

    // Gate the skip counts and the marks
    clock_gate u_cg_skip (
        .clk_in      (clk),
        .enable      ((stopping || skip_arriving || take_skip || arriving_valid) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_skip)
    );

    always_ff @(posedge clk_skip or negedge rst_n) begin
        if (!rst_n) begin
            skip_count <= 16'd0;
            skip_tail <= 16'd0;
            skip_grid <= 4'd0;
            mark_write_ptr <= '0;
            mark_read_ptr <= '0;
            mark_count <= '0;
            mark_tail <= 16'd0;
            head_taken <= 16'd0;
        end else if (stopping) begin
            skip_count <= 16'd0;
            skip_tail <= 16'd0;
            mark_write_ptr <= '0;
            mark_read_ptr <= '0;
            mark_count <= '0;
            mark_tail <= 16'd0;
            head_taken <= 16'd0;
        end else begin
            skip_count <= skip_count + 16'(skip_arriving) - 16'(take_skip);
            skip_tail <= arriving_valid ? 16'd0 : skip_tail + 16'(skip_arriving) - 16'(take_tail);

            // Give unmarked skipped lines the G of the last mark taken, or of their own edge while no mark waits
            if (mark_pop) begin
                skip_grid <= mark_head.grid;
            end else if (skip_arriving && !s3_rev_first && !mark_waiting) begin
                skip_grid <= s3_grid;
            end

            // Count the skipped lines behind the last mark, and those taken towards the oldest mark
            if (mark_push) begin
                mark_tail <= 16'd0;
            end else begin
                mark_tail <= mark_tail + 16'(skip_arriving) - 16'(take_skip & ~mark_waiting);
            end
            if (take_skip) begin
                head_taken <= (!mark_waiting || skip_marked) ? 16'd0 : head_taken + 16'd1;
            end

            if (mark_push) begin
                mark_write_ptr <= mark_write_ptr + 1'b1;
            end
            if (mark_pop) begin
                mark_read_ptr <= mark_read_ptr + 1'b1;
            end
            mark_count <= mark_count + MARK_COUNT'(mark_push) - MARK_COUNT'(mark_pop);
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

        // Keep the skipped lines that go before the entry, taken one by one while it is the head
        always_ff @(posedge clk) begin
            if (queue_push && write_ptr == 2'(i)) begin
                queue_lead[i] <= 2'(lead_in);
            end else if (take_skip && lead_first && read_ptr == 2'(i)) begin
                queue_lead[i] <= queue_lead[i] - 2'd1;
            end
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
            assert (!(skip_arriving && skip_count == 16'hFFFF));
            assert (!(pin_edge && edge_full && !edge_pop && skip_room));
            assert (!(queue_push && lead_in > 16'd3));
            assert (!(mark_push && mark_count == MARK_COUNT'(MARK_DEPTH)));
            assert (mark_waiting || mark_tail == skip_count);
            assert (!(copy_request && copy_count == COPY_COUNT'(COPY_DEPTH) && !first_taken));
            assert (!(first_taken && copy_count == '0 && !stopping));
        end
    end

endmodule
