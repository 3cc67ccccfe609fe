// Weighting

module weighting #(
    parameter int CHANNELS = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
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

    logic [64*CHANNELS-1:0] weight;
    logic [64*CHANNELS-1:0] weight_used;
    logic [64*CHANNELS-1:0] revolutions;
    logic                   load;
    logic [FLAGS-1:0]       flags_in;
    logic [FLAGS-1:0]       flags [2];
    logic [31:0]            p_stage [2];
    logic [3:0]             grid_stage [2];

    // Load the revolution's weights with its first bin, which already uses them
    assign load = al_valid & al_rev_first;
    assign weight_used = load ? next_weight : weight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight <= '0;
        end else if (load) begin
            weight <= next_weight;
        end
    end

    // Order the current bin and the priors as revolution d = 0 to 3
    assign revolutions = {al_prior, al_cur};

    // Multiply in two stages and add the four revolutions in the third
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic [31:0] product [4];
        logic [33:0] total;

        for (genvar d = 0; d < 4; d++) begin : g_revolution
            multiplier #(
                .A_WIDTH(16),
                .B_WIDTH(16)
            ) u_product (
                .clk     (clk),
                .a       (revolutions[16*(CHANNELS*d+c) +: 16]),
                .b       (weight_used[16*(4*c+d) +: 16]),
                .product (product[d])
            );
        end

        assign total = 34'(product[0]) + 34'(product[1]) + 34'(product[2]) + 34'(product[3]);

        always_ff @(posedge clk) begin
            wt_sum[20*c +: 20] <= total[33:14];
        end
    end

    // Carry the bin alongside the multipliers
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

endmodule
