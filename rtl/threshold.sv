// Threshold

module threshold #(
    parameter int CHANNELS = 4
) (
    input  logic                   clk,
    input  logic                   clk_free,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   wt_valid,
    input  logic [31:0]            wt_p,
    input  logic [20*CHANNELS-1:0] wt_sum,
    input  logic [2:0]             wt_missing,
    input  logic                   wt_filler,
    input  logic                   wt_damaged,
    input  logic                   wt_run_start,
    input  logic                   wt_rev_first,
    input  logic [3:0]             wt_g,
    input  logic [20*CHANNELS-1:0] next_thresh,
    input  logic [3:0]             next_base_shift,
    input  logic                   count_clear,
    output logic                   dec_valid,
    output logic                   dec_event,
    output logic [63:0]            dec_record,
    output logic [31:0]            bin_count
);

    logic [20*CHANNELS-1:0] thresh;
    logic [3:0]             base_shift;
    logic                   load;
    logic [20*CHANNELS-1:0] thresh_used;
    logic [3:0]             shift_used;
    logic                   clk_thresh;
    logic                   clk_baseline;

    logic                   t1_valid;
    logic                   t1_first;
    logic [2:0]             t1_missing;
    logic                   t1_filler;
    logic                   t1_damaged;
    logic [3:0]             t1_grid;
    logic [18:0]            t1_bin;
    logic [11:0]            t1_rev;
    logic [3:0]             t1_shift;
    logic [14:0]            t1_mask;
    logic [19:0]            t1_sum [CHANNELS];
    logic [20:0]            t1_margin [CHANNELS];
    logic [35:0]            t1_scaled [CHANNELS];

    logic [CHANNELS-1:0]    hit;
    logic [19:0]            hit_sum;

    // Load the revolution's thresholds and time constant with its first bin, which already uses them
    assign load = wt_valid & wt_rev_first;
    assign thresh_used = load ? next_thresh : thresh;
    assign shift_used = load ? next_base_shift : base_shift;

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Gate the thresholds on their load
    clock_gate u_cg_thresh (
        .clk_in      (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_thresh)
    );

    always_ff @(posedge clk_thresh or negedge rst_n) begin
        if (!rst_n) begin
            thresh <= '0;
            base_shift <= 4'd0;
        end else begin
            thresh <= next_thresh;
            base_shift <= next_base_shift;
        end
    end

    // Prepare S - THRESH and (S << 16) >> k, which is exact for k up to 15
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t1_first <= 1'b0;
            t1_missing <= 3'd0;
            t1_filler <= 1'b0;
            t1_damaged <= 1'b0;
        end else begin
            t1_valid <= wt_valid;
            t1_first <= wt_valid & wt_run_start;
            t1_missing <= wt_missing;
            t1_filler <= wt_filler;
            t1_damaged <= wt_damaged;
        end
    end

    always_ff @(posedge clk) begin
        t1_grid <= wt_g;
        t1_bin <= wt_p[18:0] & ~(19'h7_FFFF << (5'd11 + 5'(wt_g)));
        t1_rev <= 12'(wt_p >> (5'd11 + 5'(wt_g)));
        t1_shift <= shift_used;
        t1_mask <= ~(15'h7FFF << shift_used);
        for (int c = 0; c < CHANNELS; c++) begin
            t1_sum[c] <= wt_sum[20*c +: 20];
            t1_margin[c] <= 21'(wt_sum[20*c +: 20]) - 21'(thresh_used[20*c +: 20]);
            t1_scaled[c] <= {wt_sum[20*c +: 20], 16'd0} >> shift_used;
        end
    end

    // Gate the baselines on every bin
    clock_gate u_cg_baseline (
        .clk_in      (clk),
        .enable      (t1_valid || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_baseline)
    );

    // Compare with the baseline, then move it
    // B + ~(B >> k) + ((S << 16) >> k) + (B mod 2^k == 0) equals B + ((S << 16) - B) >>> k and keeps the loop to one adder.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic [35:0] baseline;
        logic [35:0] quotient;
        logic        exact;
        logic [35:0] updated;

        assign hit[c] = t1_valid & ~t1_first & ($signed(t1_margin[c]) > $signed({1'b0, baseline[35:16]}));
        assign quotient = baseline >> t1_shift;
        assign exact = (baseline[14:0] & t1_mask) == 15'd0;
        assign updated = baseline + ~quotient + t1_scaled[c] + 36'(exact);

        always_ff @(posedge clk_baseline or negedge rst_n) begin
            if (!rst_n) begin
                baseline <= 36'd0;
            end else begin
                baseline <= t1_first ? {t1_sum[c], 16'd0} : updated;
            end
        end
    end

    // Report the sum of the lowest-numbered channel that hit
    always_comb begin
        hit_sum = 20'd0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (hit[c]) begin
                hit_sum = t1_sum[c];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_event <= 1'b0;
        end else begin
            dec_valid <= t1_valid;
            dec_event <= |hit;
        end
    end

    always_ff @(posedge clk) begin
        dec_record <= {t1_grid, hit_sum, t1_damaged, t1_filler, t1_missing, 4'(hit), t1_rev, t1_bin};
    end

    // Count on the free clock, so that a clear while gated still takes effect
    sat_counter u_bin_count (
        .clk   (clk_free),
        .rst_n (rst_n),
        .clear (count_clear),
        .add   (t1_valid),
        .step  (1'b1),
        .count (bin_count)
    );

endmodule
