// Weighting

module weighting #(
    parameter int CHANNELS = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     rs_valid,
    input  logic                     rs_rev_first,
    input  logic                     al_valid,
    input  logic [31:0]              al_p,
    input  logic [16*CHANNELS-1:0]   al_cur,
    input  logic [48*CHANNELS-1:0]   al_prior,
    input  logic [2:0]               al_missing,
    input  logic                     al_filler,
    input  logic                     al_rev_first,
    input  logic                     al_run_start,
    input  logic [3:0]               al_g,
    input  logic                     al_damaged,
    input  logic [64*CHANNELS-1:0]   next_weight,
    output logic                     wt_valid,
    output logic [31:0]              wt_p,
    output logic [20*CHANNELS-1:0]   wt_sum,
    output logic [2:0]               wt_missing,
    output logic                     wt_filler,
    output logic                     wt_damaged,
    output logic                     wt_run_start,
    output logic                     wt_rev_first,
    output logic [3:0]               wt_g
);

    // Bin flags (valid, missing, filler, damaged, run start, revolution first)
    localparam int FLAGS = 8;

    // Carry-save tree of the four products of a channel
    // Each level puts every three bits of a column into a full adder and a remaining pair into a half adder.
    // Nine levels take the 1,024 partial-product bits to two rows, with the stage registers after levels 3 and 8.
    localparam int WIDTH = 16;
    localparam int REVOLUTIONS = 4;
    localparam int COLUMNS = 34;
    localparam int LEVELS = 9;
    localparam int FIRST_SPLIT = 3;
    localparam int SECOND_SPLIT = 8;

    typedef int table_t [(LEVELS+1)*(COLUMNS+1)];

    function automatic int at(int level, int column);
        return level * (COLUMNS + 1) + column;
    endfunction

    // Count the bits of each column after each level
    function automatic table_t height_table();
        table_t height;
        int full;
        int half;
        for (int l = 0; l <= LEVELS; l++) begin
            for (int k = 0; k <= COLUMNS; k++) begin
                height[at(l, k)] = 0;
            end
        end
        for (int k = 0; k < 2 * WIDTH - 1; k++) begin
            height[at(0, k)] = REVOLUTIONS * ((k < WIDTH) ? k + 1 : 2 * WIDTH - 1 - k);
        end
        for (int l = 0; l < LEVELS; l++) begin
            for (int k = 0; k < COLUMNS; k++) begin
                full = height[at(l, k)] / 3;
                half = (height[at(l, k)] % 3 == 2) ? 1 : 0;
                height[at(l+1, k)] = height[at(l+1, k)] + height[at(l, k)] - 2 * full - half;
                if (k + 1 < COLUMNS) begin
                    height[at(l+1, k+1)] = height[at(l+1, k+1)] + full + half;
                end
            end
        end
        return height;
    endfunction

    localparam table_t HEIGHT = height_table();
    localparam int HEIGHT_LIMIT = 64;

    logic [64*CHANNELS-1:0] weight;
    logic [64*CHANNELS-1:0] revolutions;
    logic                   load;
    logic                   clk_weight;
    logic                   in_reset;
    logic [FLAGS-1:0]       flags_in;
    logic [FLAGS-1:0]       flags [2];
    logic [31:0]            p_stage [2];
    logic [3:0]             grid_stage [2];

    // Load the revolution's weights in the cycle before its first bin arrives
    // The first bin leaves the resampler two cycles ahead of the weighting, so its flag taken there one cycle
    // early keeps the weight select out of the multiplier inputs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load <= 1'b0;
        end else begin
            load <= rs_valid & rs_rev_first;
        end
    end

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Gate the weights on their load
    clock_gate u_cg_weight (
        .clk_in      (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_weight)
    );

    always_ff @(posedge clk_weight or negedge rst_n) begin
        if (!rst_n) begin
            weight <= '0;
        end else begin
            weight <= next_weight;
        end
    end

    // Order the current bin and the priors as revolution d = 0 to 3
    assign revolutions = {al_prior, al_cur};

    // Reduce in two stages and add the last two rows in the third
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic [HEIGHT_LIMIT-1:0] products [COLUMNS];
        logic [COLUMNS-1:0]      row_low;
        logic [COLUMNS-1:0]      row_high;
        logic [COLUMNS-1:0]      total;

        // Form the partial products, revolution by revolution in each column
        for (genvar k = 0; k < COLUMNS; k++) begin : g_product_column
            localparam int LOW = (k < WIDTH) ? 0 : k - WIDTH + 1;
            localparam int HIGH = (k < WIDTH) ? k : WIDTH - 1;
            localparam int BITS = HEIGHT[at(0, k)];

            for (genvar d = 0; d < REVOLUTIONS; d++) begin : g_revolution
                for (genvar j = LOW; j <= HIGH; j++) begin : g_bit
                    assign products[k][d * (HIGH - LOW + 1) + j - LOW] =
                        revolutions[16*(CHANNELS*d+c) + k - j] & weight[16*(4*c+d) + j];
                end
            end

            if (BITS < HEIGHT_LIMIT) begin : g_unused
                assign products[k][HEIGHT_LIMIT-1:BITS] = '0;
            end
        end

        // Compress each column by full and half adders
        // A column holds its full-adder inputs as three groups, then the half-adder pair and the bits passed on.
        // Its next level holds the sums, the half sum, the passed bits and then the carries of the column below it.
        // Carries out of the top column are dropped, which keeps the sum modulo 2^34.
        for (genvar l = 0; l < LEVELS; l++) begin : g_level
            logic [HEIGHT_LIMIT-1:0] tree [COLUMNS];
            logic [HEIGHT_LIMIT-1:0] reduced [COLUMNS];

            for (genvar k = 0; k < COLUMNS; k++) begin : g_column
                localparam int BITS = HEIGHT[at(l, k)];
                localparam int FULL = BITS / 3;
                localparam int HALF = (BITS % 3 == 2) ? 1 : 0;
                localparam int PASS = BITS - 3 * FULL - 2 * HALF;
                localparam int BELOW_BITS = (k > 0) ? HEIGHT[at(l, k - 1)] : 0;
                localparam int BELOW_FULL = BELOW_BITS / 3;
                localparam int BELOW_HALF = (BELOW_BITS % 3 == 2) ? 1 : 0;
                localparam logic [HEIGHT_LIMIT-1:0] FULL_MASK = ~({HEIGHT_LIMIT{1'b1}} << FULL);
                localparam logic [HEIGHT_LIMIT-1:0] PASS_MASK = ~({HEIGHT_LIMIT{1'b1}} << PASS);
                localparam logic [HEIGHT_LIMIT-1:0] BELOW_MASK = ~({HEIGHT_LIMIT{1'b1}} << BELOW_FULL);

                logic [HEIGHT_LIMIT-1:0] below;
                logic [HEIGHT_LIMIT-1:0] sums;
                logic [HEIGHT_LIMIT-1:0] half_sum;
                logic [HEIGHT_LIMIT-1:0] passed;
                logic [HEIGHT_LIMIT-1:0] carries;
                logic [HEIGHT_LIMIT-1:0] half_carry;

                // Take the column from the level below, through the stage register after levels 3 and 8
                if (l == 0) begin : g_products
                    assign tree[k] = products[k];
                end else if ((l == FIRST_SPLIT || l == SECOND_SPLIT) && BITS > 0) begin : g_held
                    logic [BITS-1:0] held;

                    always_ff @(posedge clk) begin
                        held <= g_level[l-1].reduced[k][BITS-1:0];
                    end

                    assign tree[k] = HEIGHT_LIMIT'(held);
                end else begin : g_through
                    assign tree[k] = g_level[l-1].reduced[k];
                end

                if (k > 0) begin : g_below
                    assign below = tree[k-1];
                end else begin : g_bottom
                    assign below = '0;
                end

                assign sums = (tree[k] ^ (tree[k] >> FULL) ^ (tree[k] >> (2 * FULL))) & FULL_MASK;
                assign passed = (tree[k] >> (3 * FULL + 2 * HALF)) & PASS_MASK;

                if (HALF == 1) begin : g_half
                    assign half_sum = HEIGHT_LIMIT'(tree[k][3*FULL] ^ tree[k][3*FULL+1]);
                end else begin : g_no_half
                    assign half_sum = '0;
                end

                if (BELOW_HALF == 1) begin : g_half_below
                    assign half_carry = HEIGHT_LIMIT'(below[3*BELOW_FULL] & below[3*BELOW_FULL+1]);
                end else begin : g_no_half_below
                    assign half_carry = '0;
                end

                assign carries = ((below & (below >> BELOW_FULL)) | (below & (below >> (2 * BELOW_FULL)))
                                 | ((below >> BELOW_FULL) & (below >> (2 * BELOW_FULL)))) & BELOW_MASK;

                assign reduced[k] = sums | (half_sum << FULL) | (passed << (FULL + HALF))
                                  | (carries << (FULL + HALF + PASS)) | (half_carry << (FULL + HALF + PASS + BELOW_FULL));
            end
        end

        // Add the two remaining rows
        for (genvar k = 0; k < COLUMNS; k++) begin : g_row
            assign row_low[k] = g_level[LEVELS-1].reduced[k][0];
            assign row_high[k] = g_level[LEVELS-1].reduced[k][1];
        end

        assign total = row_low + row_high;

        always_ff @(posedge clk) begin
            wt_sum[20*c +: 20] <= total[33:14];
        end
    end

    // Carry the bin alongside the tree
    assign flags_in = {al_valid, al_missing, al_filler, al_damaged, al_run_start, al_rev_first};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags[0] <= '0;
            flags[1] <= '0;
            {wt_valid, wt_missing, wt_filler, wt_damaged, wt_run_start, wt_rev_first} <= '0;
        end else begin
            flags[0] <= al_valid ? flags_in : '0;
            flags[1] <= flags[0];
            {wt_valid, wt_missing, wt_filler, wt_damaged, wt_run_start, wt_rev_first} <= flags[1];
        end
    end

    always_ff @(posedge clk) begin
        p_stage[0] <= al_p;
        p_stage[1] <= p_stage[0];
        wt_p <= p_stage[1];
        grid_stage[0] <= al_g;
        grid_stage[1] <= grid_stage[0];
        wt_g <= grid_stage[1];
    end

    // Check that the weights of a revolution are loaded just before its first bin
    assign in_reset = ~rst_n;

    assert property (@(posedge clk) disable iff (in_reset) !(al_valid && al_rev_first) || $past(load));

endmodule
