// Resampler

module resampler #(
    parameter int CHANNELS = 4
) (
    input  logic                   clk,
    input  logic                   clk_free,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   gate_open,
    input  logic                   run_busy,
    input  logic                   run_stop,
    input  logic                   run_enable,
    input  logic                   bin_valid,
    output logic                   bin_ready,
    input  logic [23:0]            bin_position,
    input  logic [11:0]            bin_phase,
    input  logic                   bin_rev_first,
    input  logic                   bin_run_start,
    input  logic [3:0]             bin_g,
    input  logic                   smp_valid,
    output logic                   smp_pop,
    input  logic [23:0]            smp_index,
    input  logic [16*CHANNELS-1:0] smp_data,
    input  logic [4:0]             smp_count,
    input  logic                   smp_flush,
    input  logic                   count_clear,
    input  logic                   overflow_sticky_clear,
    input  logic                   gap_sticky_clear,
    output logic                   rs_pending,
    output logic                   rs_valid,
    output logic [31:0]            rs_p,
    output logic [16*CHANNELS-1:0] rs_data,
    output logic                   rs_filler,
    output logic                   rs_rev_first,
    output logic                   rs_run_start,
    output logic [3:0]             rs_g,
    output logic [31:0]            smp_overflow_count,
    output logic [31:0]            gap_count,
    output logic                   overflow_sticky,
    output logic                   gap_sticky
);

    // Cycles from the window decision to the output register
    localparam int STAGES = 7;
    localparam logic [4:0] DROP_LEVEL = 5'd8;

    typedef struct packed {
        logic [23:0] position;
        logic [11:0] phase;
        logic        rev_first;
        logic        run_start;
        logic [3:0]  grid;
    } bin_t;

    bin_t                   offered;
    bin_t                   head;
    bin_t                   spare;
    logic                   head_valid;
    logic                   spare_valid;
    logic                   accept;
    logic                   head_free;

    // Packed, because the sign-off's RTL check cannot map an unpacked array with a clock per entry
    logic [4:0][16*CHANNELS-1:0] window_data;
    logic [4:0][23:0]       window_next;
    logic [4:0]             window_valid;
    logic [4:1]             window_link;
    logic [23:0]            last_next;

    logic [23:0]            offset [3];
    logic [2:0]             behind;
    logic                   four;
    logic                   five;
    logic                   head_link;
    logic [23:0]            step_gap;
    logic [1:0]             offer_quiet;
    logic                   no_offer;
    logic                   drop_waiting;
    logic                   take;
    logic                   pop;
    logic                   clean;
    logic [1:0]             drop;
    logic [4:0]             kept_valid;
    logic [4:0]             kept_link;

    logic                   lost_valid;
    logic [22:0]            lost_amount;
    logic                   filler_taken;

    logic [STAGES-1:0]      stage_valid;
    logic [STAGES-1:0]      stage_filler;
    logic [STAGES-1:0]      stage_rev_first;
    logic [STAGES-1:0]      stage_run_start;
    logic [3:0]             stage_grid [STAGES];

    logic [11:0]            mu;
    logic [11:0]            mu_second;
    logic [11:0]            mu_third;
    logic [11:0]            mu_square;
    logic [11:0]            mu_cube;

    logic                   clk_head;
    logic                   clk_spare;
    logic                   clk_last_next;
    logic                   clk_overflow_count;
    logic                   clk_gap_count;
    logic                   clk_rs_p;

    // Compare the bin with the three oldest entries
    // The entries hold index + 1, so a zero offset marks the sample at i - 1.
    for (genvar j = 0; j < 3; j++) begin : g_offset
        assign offset[j] = head.position - window_next[j];
        assign behind[j] = ~offset[j][23] & (offset[j] != 24'd0);
    end

    assign four = window_valid[3];
    assign five = window_valid[4];
    assign head_link = window_valid[0] & (smp_index == last_next);

    // Count the cycles in which the interpolator offers no bin, up to three
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_quiet <= 2'd0;
        end else if (bin_valid) begin
            offer_quiet <= 2'd0;
        end else if (offer_quiet != 2'd3) begin
            offer_quiet <= offer_quiet + 2'd1;
        end
    end

    // Drop the oldest sample while no bin waits, inside a run too, once 8 or more further samples wait,
    // the look-ahead entry included. The four cycles without an offer cover the interpolator's three edge
    // stages, so every edge that can still bring a bin reached enc_* at most three cycles ago, and an edge
    // within the lag bound needs no sample older than the newest visible one less 10.
    assign no_offer = ~bin_valid & (offer_quiet == 2'd3);
    assign drop_waiting = no_offer & four & (smp_count + 5'(five) >= DROP_LEVEL);

    // Decide the bin in one cycle from the window at entry 0, 1 or 2
    // The fifth entry looks ahead, so a bin two samples on still takes one cycle at full rate.
    always_comb begin
        take = 1'b0;
        pop = 1'b0;
        clean = 1'b0;
        drop = 2'd0;
        if (!head_valid) begin
            drop = {1'b0, drop_waiting & smp_valid};
            pop = smp_valid & (~five | drop_waiting);
        end else if (!four) begin
            pop = smp_valid;
        end else if (!behind[0]) begin
            take = 1'b1;
            clean = (offset[0] == 24'd0) & window_link[1] & window_link[2] & window_link[3];
            pop = smp_valid & ~five;
        end else if (!behind[1]) begin
            take = five | smp_valid;
            drop = {1'b0, five | smp_valid};
            pop = smp_valid;
            clean = (offset[1] == 24'd0) & window_link[2] & window_link[3] & (five ? window_link[4] : head_link);
        end else if (!behind[2] && five) begin
            take = smp_valid;
            drop = {smp_valid, 1'b0};
            pop = smp_valid;
            clean = (offset[2] == 24'd0) & window_link[3] & window_link[4] & head_link;
        end else begin
            drop = 2'd2;
            pop = smp_valid;
        end
    end

    // Discard waiting samples while gated, so that no sample older than an idle interval meets a new bin
    assign smp_pop = gate_open ? pop : smp_valid;

    // Hold the offered bin in a head and a spare register, so that the bin loop stays inside this unit and ready leaves a register
    // A run that ends at once (stop, CTRL.enable cleared, sample reset) drops the bins that wait here. A run that ends
    // at an index edge keeps them, and they leave once their samples arrive.
    assign offered = '{position: bin_position, phase: bin_phase, rev_first: bin_rev_first, run_start: bin_run_start, grid: bin_g};
    assign bin_ready = gate_open & ~spare_valid;
    assign accept = bin_valid & bin_ready;
    assign head_free = take | ~head_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (run_stop || !run_enable || smp_flush) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= spare_valid | accept;
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_valid | accept;
        end
    end

    // Gate the head and the spare
    clock_gate u_cg_head (
        .clk_in      (clk),
        .enable      (head_free),
        .test_enable (scan_en),
        .clk_out     (clk_head)
    );

    clock_gate u_cg_spare (
        .clk_in      (clk),
        .enable      (accept && !head_free),
        .test_enable (scan_en),
        .clk_out     (clk_spare)
    );

    always_ff @(posedge clk_head) begin
        head <= spare_valid ? spare : offered;
    end

    always_ff @(posedge clk_spare) begin
        spare <= offered;
    end

    // Drop the leading entries and append the FIFO head behind the kept ones
    assign kept_valid = window_valid >> drop;
    assign kept_link = {window_link, 1'b0} >> drop;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 5'd0;
            window_link <= 4'd0;
        end else if (smp_flush || !gate_open) begin
            window_valid <= 5'd0;
            window_link <= 4'd0;
        end else begin
            window_valid <= kept_valid | (pop ? ~kept_valid & {kept_valid[3:0], 1'b1} : 5'd0);
            for (int j = 1; j < 5; j++) begin
                window_link[j] <= kept_valid[j] ? kept_link[j] : head_link;
            end
        end
    end

    for (genvar j = 0; j < 5; j++) begin : g_window
        logic clk_window;

        // Gate the entry
        clock_gate u_cg_window (
            .clk_in      (clk),
            .enable      (kept_valid[j] ? (drop != 2'd0) : pop),
            .test_enable (scan_en),
            .clk_out     (clk_window)
        );

        always_ff @(posedge clk_window) begin
            if (kept_valid[j]) begin
                window_data[j] <= (drop == 2'd1) ? window_data[(j+1)%5] : window_data[(j+2)%5];
                window_next[j] <= (drop == 2'd1) ? window_next[(j+1)%5] : window_next[(j+2)%5];
            end else begin
                window_data[j] <= smp_data;
                window_next[j] <= smp_index + 24'd1;
            end
        end
    end

    // Gate the last sample's index
    clock_gate u_cg_last_next (
        .clk_in      (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .clk_out     (clk_last_next)
    );

    always_ff @(posedge clk_last_next) begin
        last_next <= smp_index + 24'd1;
    end

    // Count samples lost between consecutive samples while a run is busy
    assign step_gap = smp_index - last_next;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            lost_valid <= 1'b0;
            filler_taken <= 1'b0;
        end else begin
            lost_valid <= gate_open & pop & run_busy & window_valid[0] & ~step_gap[23] & (step_gap != 24'd0);
            filler_taken <= gate_open & take & ~clean;
        end
    end

    always_ff @(posedge clk_free) begin
        lost_amount <= step_gap[22:0];
    end

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Gate the two counts
    clock_gate u_cg_overflow_count (
        .clk_in      (clk_free),
        .enable      ((count_clear || lost_valid) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_overflow_count)
    );

    clock_gate u_cg_gap_count (
        .clk_in      (clk_free),
        .enable      ((count_clear || filler_taken) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_gap_count)
    );

    // Count at every edge of the gated clocks, which pass only a clear or a count
    sat_counter #(
        .STEP_WIDTH(23)
    ) u_overflow_count (
        .clk   (clk_overflow_count),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (1'b1),
        .step  (lost_amount),
        .count (smp_overflow_count)
    );

    sticky_flag u_overflow_sticky (
        .clk   (clk_free),
        .rst_n (rst_n),
        .set   (lost_valid),
        .clear (overflow_sticky_clear),
        .flag  (overflow_sticky)
    );

    sat_counter u_gap_count (
        .clk   (clk_gap_count),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (1'b1),
        .step  (1'b1),
        .count (gap_count)
    );

    sticky_flag u_gap_sticky (
        .clk   (clk_free),
        .rst_n (rst_n),
        .set   (filler_taken),
        .clear (gap_sticky_clear),
        .flag  (gap_sticky)
    );

    // Carry the bin along the interpolation pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_filler <= '0;
            stage_rev_first <= '0;
            stage_run_start <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], take};
            stage_filler <= {stage_filler[STAGES-2:0], take & ~clean};
            stage_rev_first <= {stage_rev_first[STAGES-2:0], take & head.rev_first};
            stage_run_start <= {stage_run_start[STAGES-2:0], take & head.run_start};
        end
    end

    always_ff @(posedge clk) begin
        stage_grid[0] <= head.grid;
        for (int k = 1; k < STAGES; k++) begin
            stage_grid[k] <= stage_grid[k-1];
        end
        mu <= head.phase;
        mu_second <= mu;
        mu_third <= mu_second;
    end

    // Form m2 = (m * m) >> 12 and m3 = (m2 * m) >> 12 once for all channels
    multiplier #(
        .A_WIDTH(12),
        .B_WIDTH(12),
        .DROP(12)
    ) u_square (
        .clk     (clk),
        .a       (mu),
        .b       (mu),
        .product (mu_square)
    );

    multiplier #(
        .A_WIDTH(12),
        .B_WIDTH(12),
        .DROP(12)
    ) u_cube (
        .clk     (clk),
        .a       (mu_square),
        .b       (mu_third),
        .product (mu_cube)
    );

    // Sum the four taps per channel as 8192 x(i) + m (x(i+1) - x(i-1)) + m2 d2 + m3 d3, which equals the tap sum exactly
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic [15:0]        early;
        logic [15:0]        present;
        logic [15:0]        following;
        logic [15:0]        late;
        logic [15:0]        centre;
        logic [15:0]        centre_second;
        logic [15:0]        centre_third;
        logic signed [16:0] slope;
        logic signed [19:0] curve;
        logic signed [19:0] curve_second;
        logic signed [18:0] twist;
        logic signed [18:0] twist_second;
        logic signed [18:0] twist_third;
        logic signed [18:0] twist_fourth;
        logic [28:0]        slope_term;
        logic [31:0]        curve_term;
        logic [30:0]        twist_term;
        logic [31:0]        partial_first;
        logic [31:0]        partial_second;
        logic [31:0]        partial_third;
        logic [31:0]        total;
        logic [15:0]        value;

        assign early = window_data[0][16*c +: 16];
        assign present = window_data[1][16*c +: 16];
        assign following = window_data[2][16*c +: 16];
        assign late = window_data[3][16*c +: 16];

        // Take the tap differences from the chosen window, which the decision left in place
        always_ff @(posedge clk) begin
            centre <= present;
            slope <= 17'(following) - 17'(early);
            curve <= (20'(early) << 1) - (20'(present) << 2) - 20'(present) + (20'(following) << 2) - 20'(late);
            twist <= (19'(present) << 1) + 19'(present) - (19'(following) << 1) - 19'(following) + 19'(late) - 19'(early);
            centre_second <= centre;
            centre_third <= centre_second;
            curve_second <= curve;
            twist_second <= twist;
            twist_third <= twist_second;
            twist_fourth <= twist_third;
        end

        multiplier #(
            .A_WIDTH(17),
            .B_WIDTH(12),
            .A_SIGNED(1'b1)
        ) u_slope_term (
            .clk     (clk),
            .a       (slope),
            .b       (mu_second),
            .product (slope_term)
        );

        multiplier #(
            .A_WIDTH(20),
            .B_WIDTH(12),
            .A_SIGNED(1'b1)
        ) u_curve_term (
            .clk     (clk),
            .a       (curve_second),
            .b       (mu_square),
            .product (curve_term)
        );

        multiplier #(
            .A_WIDTH(19),
            .B_WIDTH(12),
            .A_SIGNED(1'b1)
        ) u_twist_term (
            .clk     (clk),
            .a       (twist_fourth),
            .b       (mu_cube),
            .product (twist_term)
        );

        // Add the rounding half (bit 12) with 8192 x(i), exact modulo 2^32
        always_ff @(posedge clk) begin
            partial_first <= 32'($signed(slope_term)) + {3'd0, centre_third, 13'h1000};
            partial_second <= partial_first + curve_term;
            partial_third <= partial_second;
        end

        // Round down by 8192 and clamp to 0..65535
        assign total = partial_third + 32'($signed(twist_term));
        assign value = total[31] ? 16'd0 : ((total[30:29] != 2'd0) ? 16'hFFFF : total[28:13]);

        always_ff @(posedge clk) begin
            rs_data[16*c +: 16] <= stage_filler[STAGES-1] ? 16'd0 : value;
        end
    end

    // Tell the writer that bins of the run are still waiting or in the pipeline
    assign rs_pending = head_valid | spare_valid | (stage_valid != '0);

    // Register the output, which nothing downstream can stall
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_valid <= 1'b0;
            rs_filler <= 1'b0;
            rs_rev_first <= 1'b0;
            rs_run_start <= 1'b0;
            rs_g <= 4'd0;
        end else begin
            rs_valid <= stage_valid[STAGES-1];
            rs_filler <= stage_filler[STAGES-1];
            rs_rev_first <= stage_rev_first[STAGES-1];
            rs_run_start <= stage_run_start[STAGES-1];
            rs_g <= stage_grid[STAGES-1];
        end
    end

    // Number the bins of a run from 0 at its first bin
    // Every bin of a run leaves here in order, and bins are discarded only where the run ends, so the count gives p.
    clock_gate u_cg_rs_p (
        .clk_in      (clk),
        .enable      (stage_valid[STAGES-1] || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_rs_p)
    );

    always_ff @(posedge clk_rs_p or negedge rst_n) begin
        if (!rst_n) begin
            rs_p <= 32'd0;
        end else begin
            rs_p <= stage_run_start[STAGES-1] ? 32'd0 : rs_p + 32'd1;
        end
    end

    // Check that the window holds its entries from entry 0 without holes
    always_comb begin
        if (rst_n) begin
            assert ((window_valid & (window_valid + 5'd1)) == 5'd0);
        end
    end

endmodule
