// Line correction table

module corr_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Interpolator reads on port 1
    input  logic        tbl_rd_en,
    input  logic [8:0]  tbl_rd_addr,
    output logic [31:0] tbl_rd_data,

    // Register access on port 0
    input  logic        tbl_req,
    input  logic        tbl_write,
    input  logic [8:0]  tbl_addr,
    input  logic [31:0] tbl_wdata,
    input  logic [3:0]  tbl_wstrb,
    output logic        tbl_ack,
    output logic [31:0] tbl_rdata
);

    logic        request_seen;
    logic        access_select;
    logic        access_done;
    logic        read_pending;
    logic [31:0] port0_data;
    logic [31:0] port1_data;
    logic        clk_tbl_rdata;
    logic        clk_tbl_rd_data;

    // Start one port 0 access for every toggle of the request.
    // The register side holds write, address, data and strobes from its toggle until the
    // acknowledge, so they drive the macro directly. clk_cfg is synchronous with clk_core,
    // so the toggle needs no synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            access_select <= 1'b0;
            access_done <= 1'b0;
            tbl_ack <= 1'b0;
        end else begin
            request_seen <= tbl_req;
            access_select <= tbl_req ^ request_seen;
            access_done <= access_select;
            tbl_ack <= tbl_ack ^ access_done;
        end
    end

    // Track interpolator reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= tbl_rd_en;
        end
    end

    sram_512x32 u_table (
        .clk    (clk),
        .select0(access_select),
        .write0 (tbl_write),
        .mask0  (tbl_wstrb),
        .addr0  (tbl_addr),
        .wdata0 (tbl_wdata),
        .rdata0 (port0_data),
        .select1(tbl_rd_en),
        .addr1  (tbl_rd_addr),
        .rdata1 (port1_data)
    );

    // Capture port 0 read data beside the macro
    // The gate opens at every access and the write flag stays an enable of the registers,
    // because the flag is a cfg register and a gate's enable must come from its own clock.
    clock_gate u_cg_tbl_rdata (
        .clk_in      (clk),
        .enable      (access_done),
        .test_enable (scan_en),
        .clk_out     (clk_tbl_rdata)
    );

    always_ff @(posedge clk_tbl_rdata) begin
        if (!tbl_write) begin
            tbl_rdata <= port0_data;
        end
    end

    // Capture port 1 read data beside the macro
    clock_gate u_cg_tbl_rd_data (
        .clk_in      (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .clk_out     (clk_tbl_rd_data)
    );

    always_ff @(posedge clk_tbl_rd_data) begin
        tbl_rd_data <= port1_data;
    end

endmodule
