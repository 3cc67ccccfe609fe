// Encoder interpolator

module enc_interp (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enc_valid,
    input  logic         enc_index,
    input  logic [31:0]  enc_time,
    input  logic         cfg_enable,
    input  logic [3:0]   cfg_grid,
    input  logic [2:0]   cfg_corr_shift,
    input  logic [3:0]   cfg_base_shift,
    input  logic [79:0]  cfg_thresh,
    input  logic [255:0] cfg_weight,
    input  logic         run_stop,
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
    output logic         index_error,
    output logic [1:0]   index_error_rev,
    output logic [255:0] next_weight,
    output logic [79:0]  next_thresh,
    output logic [3:0]   next_base_shift,
    output logic [31:0]  index_error_count,
    output logic         index_error_sticky,
    output logic         bin_valid,
    input  logic         bin_ready,
    output logic [31:0]  bin_p,
    output logic [23:0]  bin_position,
    output logic [11:0]  bin_phase,
    output logic         bin_rev_first,
    output logic         bin_run_start,
    output logic [3:0]   bin_g
);

    localparam logic [10:0] LAST_LINE = 11'd2047;
    localparam int QUEUE_DEPTH = 4;

    typedef struct packed {
        logic [31:0] tc;
        logic [35:0] step;
        logic [31:0] p_base;
        logic [3:0]  grid;
        logic        rev_first;
        logic        run_start;
    } line_t;

    logic        pin_valid;
    logic        pin_index;
    logic [31:0] pin_time;

    logic [10:0] line;
    logic [10:0] line_next;
    logic        have_period;
    logic        idle_seen;
    logic [20:0] rev;
    logic [20:0] rev_next;
    logic [3:0]  edge_grid;
    logic        stopping;
    logic        index_edge;
    logic        line_error;
    logic        grid_change;
    logic        rev_advance;
    logic        run_start;
    logic        edge_in_run;

    logic        s1_valid;
    logic        s1_run;
    logic        s1_rev_first;
    logic        s1_run_start;
    logic [20:0] s1_rev;
    logic [10:0] s1_line;
    logic [3:0]  s1_grid;
    logic [31:0] s1_time;

    logic        s2_valid;
    logic        s2_run;
    logic        s2_rev_first;
    logic        s2_run_start;
    logic [31:0] s2_p_base;
    logic [1:0]  s2_byte;
    logic [3:0]  s2_grid;
    logic [31:0] s2_time;

    logic        s3_valid;
    logic        s3_run;
    logic        s3_rev_first;
    logic        s3_run_start;
    logic [31:0] s3_p_base;
    logic [3:0]  s3_grid;
    logic [31:0] s3_tc;

    logic [31:0] rev_base;
    logic [31:0] line_base;
    logic [7:0]  correction;
    logic [31:0] correction_offset;
    logic [31:0] tc_before;

    line_t       queue [QUEUE_DEPTH];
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
    logic        edge_lost;
    logic        pending_rev_first;
    logic        pending_run_start;

    logic        gen_busy;
    logic        head_ready;
    logic [43:0] source_start;
    logic [43:0] gen_next;
    logic [31:0] gen_p_next;
    logic [43:0] gen_time;
    logic [35:0] gen_step;
    logic [31:0] gen_p;
    logic [7:0]  gen_left;
    logic [3:0]  gen_grid;
    logic [31:0] period_full;
    logic        period_over;
    logic [35:0] step_full;
    logic [35:0] step_limit;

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

    // Count lines from the index edge
    assign line_next = pin_index ? 11'd0 : line + 11'd1;

    // Read the correction word of the new line
    assign tbl_rd_en = pin_valid;
    assign tbl_rd_addr = line_next[10:2];

    // End the run at once on a stop or when the averager is disabled
    assign stopping = run_stop | ~cfg_enable;

    // Decide the run at each edge
    assign index_edge = pin_valid & pin_index;
    assign line_error = index_edge & run_active & ~stopping & (line != LAST_LINE);
    assign grid_change = cfg_grid != g_active;
    assign rev_advance = index_edge & run_active & ~stopping & ~line_error & ~grid_change;
    assign run_start = index_edge & have_period & ~stopping & ~line_error & (~run_active | grid_change);
    assign edge_in_run = pin_valid & ~stopping & (run_start | (run_active & ~(index_edge & (line_error | grid_change))));
    assign rev_next = run_start ? 21'd0 : (rev_advance ? rev + 21'd1 : rev);
    assign edge_grid = run_start ? cfg_grid : g_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line <= 11'd0;
            have_period <= 1'b0;
            idle_seen <= 1'b0;
            run_active <= 1'b0;
            rev <= 21'd0;
            g_active <= 4'd0;
            index_error <= 1'b0;
            index_error_rev <= 2'd0;
        end else begin
            idle_seen <= idle;
            if (pin_valid) begin
                line <= line_next;
            end
            // Forget the last edge while disabled and on entering idle
            if (!cfg_enable || (idle && !idle_seen)) begin
                have_period <= 1'b0;
            end else if (pin_valid) begin
                have_period <= 1'b1;
            end
            if (stopping || line_error) begin
                run_active <= 1'b0;
            end else if (run_start) begin
                run_active <= 1'b1;
            end
            rev <= rev_next;
            if (run_start) begin
                g_active <= cfg_grid;
            end
            index_error <= line_error;
            index_error_rev <= rev[1:0];
        end
    end

    // Copy the settings at every index edge of a run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_weight <= '0;
            next_thresh <= '0;
            next_base_shift <= 4'd0;
        end else if (run_start || rev_advance) begin
            next_weight <= cfg_weight;
            next_thresh <= cfg_thresh;
            next_base_shift <= cfg_base_shift;
        end
    end

    assign armed = cfg_enable & ~run_active;
    assign rev_count = rev[11:0];

    sat_counter u_index_error_count (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (line_error),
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
            s1_rev_first <= 1'b0;
            s1_run_start <= 1'b0;
            s2_valid <= 1'b0;
            s2_run <= 1'b0;
            s2_rev_first <= 1'b0;
            s2_run_start <= 1'b0;
            s3_valid <= 1'b0;
            s3_run <= 1'b0;
            s3_rev_first <= 1'b0;
            s3_run_start <= 1'b0;
        end else begin
            s1_valid <= pin_valid;
            s1_run <= edge_in_run;
            s1_rev_first <= run_start | rev_advance;
            s1_run_start <= run_start;
            s2_valid <= s1_valid;
            s2_run <= s1_run & ~stopping;
            s2_rev_first <= s1_rev_first;
            s2_run_start <= s1_run_start;
            s3_valid <= s2_valid;
            s3_run <= s2_run & ~stopping;
            s3_rev_first <= s2_rev_first;
            s3_run_start <= s2_run_start;
        end
    end

    // Place the line at p = r * N + L * 2^G
    assign rev_base = {11'd0, s1_rev} << (5'd11 + 5'(s1_grid));
    assign line_base = {21'd0, s1_line} << s1_grid;

    // Correct the edge time by the line table
    assign correction = tbl_rd_data[8*s2_byte +: 8];
    assign correction_offset = {{24{correction[7]}}, correction} << cfg_corr_shift;

    always_ff @(posedge clk) begin
        s1_rev <= rev_next;
        s1_line <= line_next;
        s1_grid <= edge_grid;
        s1_time <= pin_time;
        s2_p_base <= rev_base | line_base;
        s2_byte <= s1_line[1:0];
        s2_grid <= s1_grid;
        s2_time <= s1_time;
        s3_p_base <= s2_p_base;
        s3_grid <= s2_grid;
        s3_tc <= s2_time + correction_offset;
        if (s3_valid) begin
            tc_before <= s3_tc;
        end
    end

    // Measure the line period and scale it to the bin step
    // The step saturates after the shift, so that the shift need not wait for the carry.
    assign period_full = s3_tc - tc_before;
    assign period_over = period_full[31:24] != 8'd0;
    assign step_full = {period_full[23:0], 12'd0} >> s3_grid;
    assign step_limit = {24'hFF_FFFF, 12'd0} >> s3_grid;

    // Queue the lines or pass one straight to an idle generator
    // An edge that finds the queue full is lost.
    assign arriving_valid = s3_run & ~stopping;
    assign arriving.tc = s3_tc;
    assign arriving.step = period_over ? step_limit : step_full;
    assign arriving.p_base = s3_p_base;
    assign arriving.grid = s3_grid;
    assign arriving.rev_first = s3_rev_first | pending_rev_first;
    assign arriving.run_start = s3_run_start | pending_run_start;

    assign head = queue[read_ptr];
    assign head_ready = queue_count != 3'd0;
    assign source = head_ready ? head : arriving;
    assign gen_busy = gen_left != 8'd0;
    assign take_line = bin_ready & ~gen_busy & (head_ready | arriving_valid);
    assign bypass = take_line & ~head_ready;
    assign queue_full = queue_count == 3'(QUEUE_DEPTH);
    assign queue_push = arriving_valid & ~bypass & ~queue_full;
    assign queue_pop = take_line & head_ready;
    assign edge_lost = arriving_valid & ~bypass & queue_full;

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue[write_ptr] <= arriving;
        end
    end

    // Keep the marks of a lost edge for the next line that is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            queue_count <= 3'd0;
            pending_rev_first <= 1'b0;
            pending_run_start <= 1'b0;
        end else if (stopping) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            queue_count <= 3'd0;
            pending_rev_first <= 1'b0;
            pending_run_start <= 1'b0;
        end else begin
            if (queue_push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (queue_pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
            if (edge_lost) begin
                pending_rev_first <= pending_rev_first | s3_rev_first;
                pending_run_start <= pending_run_start | s3_run_start;
            end else if (queue_push || bypass) begin
                pending_rev_first <= 1'b0;
                pending_run_start <= 1'b0;
            end
        end
    end

    // Offer 2^G bins per line, the first at the line's own time
    // The offer is combinational because the resampler registers it, which keeps the bin loop inside the resampler.
    assign source_start = {source.tc, 12'd0};
    assign gen_next = gen_time + 44'(gen_step);
    assign gen_p_next = gen_p + 32'd1;

    assign bin_valid = ~stopping & (gen_busy | head_ready | arriving_valid);
    assign {bin_position, bin_phase} = gen_busy ? gen_next[43:8] : source_start[43:8];
    assign bin_p = gen_busy ? gen_p_next : source.p_base;
    assign bin_rev_first = ~gen_busy & source.rev_first;
    assign bin_run_start = ~gen_busy & source.run_start;
    assign bin_g = gen_busy ? gen_grid : source.grid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_left <= 8'd0;
        end else if (stopping) begin
            gen_left <= 8'd0;
        end else if (bin_ready) begin
            if (gen_busy) begin
                gen_left <= gen_left - 8'd1;
            end else if (take_line) begin
                gen_left <= 8'((9'd1 << source.grid) - 9'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (bin_ready) begin
            if (gen_busy) begin
                gen_time <= gen_next;
                gen_p <= gen_p_next;
            end else begin
                gen_time <= source_start;
                gen_step <= source.step;
                gen_p <= source.p_base;
                gen_grid <= source.grid;
            end
        end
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
    assign run_busy = active_third | s3_run | head_ready | gen_busy;

    // Check the queue bounds
    always_comb begin
        if (rst_n) begin
            assert (queue_count <= 3'(QUEUE_DEPTH));
        end
    end

endmodule
