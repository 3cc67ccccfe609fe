// Pipelined multiplier

module multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16,
    parameter bit A_SIGNED = 1'b0,
    parameter bit B_SIGNED = 1'b0,
    parameter int DROP = 0
) (
    input  logic                            clk,
    input  logic [A_WIDTH-1:0]              a,
    input  logic [B_WIDTH-1:0]              b,
    output logic [A_WIDTH+B_WIDTH-DROP-1:0] product
);

    localparam int DIGIT = 4;
    localparam int DIGITS = (B_WIDTH + DIGIT - 1) / DIGIT;
    localparam int B_EXTENDED = DIGITS * DIGIT;
    localparam int PARTIAL_WIDTH = A_WIDTH + DIGIT;
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    logic signed [A_WIDTH:0]         a_extended;
    logic [B_EXTENDED-1:0]           b_extended;
    logic [PARTIAL_WIDTH-1:0]        partial [DIGITS];
    logic [PRODUCT_WIDTH-1:0]        aligned [DIGITS];
    logic [PRODUCT_WIDTH-1:0]        sum;

    // Extend the operands by their signedness
    assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};

    if (B_SIGNED) begin : g_b_signed
        assign b_extended = B_EXTENDED'($signed(b));
    end else begin : g_b_unsigned
        assign b_extended = B_EXTENDED'(b);
    end

    // Form one partial product per 4-bit digit of b
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        localparam bit SIGNED_DIGIT = B_SIGNED && (j == DIGITS - 1);
        localparam bit SIGNED_PARTIAL = A_SIGNED || SIGNED_DIGIT;

        logic signed [DIGIT:0]           digit;
        logic signed [PARTIAL_WIDTH:0]   full_partial;

        assign digit = {SIGNED_DIGIT & b_extended[DIGIT*j+DIGIT-1], b_extended[DIGIT*j +: DIGIT]};
        assign full_partial = (PARTIAL_WIDTH+1)'(a_extended) * (PARTIAL_WIDTH+1)'(digit);

        always_ff @(posedge clk) begin
            partial[j] <= full_partial[PARTIAL_WIDTH-1:0];
        end

        // Extend each partial by its own sign before the sum
        if (SIGNED_PARTIAL) begin : g_signed_partial
            assign aligned[j] = PRODUCT_WIDTH'($signed(partial[j])) << (DIGIT * j);
        end else begin : g_unsigned_partial
            assign aligned[j] = PRODUCT_WIDTH'(partial[j]) << (DIGIT * j);
        end
    end

    // Add the partial products
    always_comb begin
        sum = '0;
        for (int j = 0; j < DIGITS; j++) begin
            sum = sum + aligned[j];
        end
    end

    always_ff @(posedge clk) begin
        product <= sum[PRODUCT_WIDTH-1:DROP];
    end

endmodule
