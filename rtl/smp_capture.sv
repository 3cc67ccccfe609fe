// Sample capture

module smp_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        adc_valid,
    input  logic [63:0] adc_data,
    output logic        wr_valid,
    output logic [87:0] wr_data
);

    logic        valid_pin;
    logic [63:0] data_pin;
    logic [1:0]  released;
    logic [23:0] sample_count;

    // Register the ADC bus at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pin <= 1'b0;
        end else begin
            valid_pin <= adc_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_pin <= adc_data;
    end

    // Ignore samples for two more cycles after the reset releases, so that none is taken within
    // three cycles of the reset pin rising
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= '0;
        end else begin
            released <= {released[0], 1'b1};
        end
    end

    assign wr_valid = valid_pin & released[1];

    // Count valid samples, lost ones too
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
        end else if (wr_valid) begin
            sample_count <= sample_count + 24'd1;
        end
    end

    // Send each sample with its index
    assign wr_data = {sample_count, data_pin};

endmodule
