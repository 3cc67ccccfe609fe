// AXI write address and data order test

module axi_order_tb;

    localparam real CORE_HALF_NS = 9.4117 / 2.0;
    localparam real SMP_HALF_NS = 5.0;
    localparam int TIMEOUT_CYCLES = 100;
    localparam logic [11:0] REG_IDLE_TIMEOUT = 12'h010;
    localparam logic [11:0] REG_THRESH = 12'h020;
    localparam logic [11:0] REG_WEIGHT = 12'h040;
    localparam logic [1:0] OKAY = 2'b00;
    localparam int LEADS [12] = '{0, 1, -1, 2, -2, 3, -3, 5, -5, 8, -8, 16};

    logic         clk_core;
    logic         clk_cfg;
    logic         clk_smp;
    logic         rst_core_n;
    logic         rst_smp_n;
    logic         rst_cfg_n;

    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;

    logic         dram_rd_req_valid;
    logic [31:0]  dram_rd_req_addr;
    logic         dram_rd_ret_ready;
    logic         dram_wr_req_valid;
    logic [31:0]  dram_wr_req_addr;
    logic         dram_wr_dat_valid;
    logic [63:0]  dram_wr_dat_data;
    logic         evt_valid;
    logic [63:0]  evt_data;
    logic [15:0]  scan_out;

    int           seed;
    int           errors;
    int           writes;

    // Core and register clocks with aligned rising edges
    initial begin
        clk_core = 1'b0;
        clk_cfg = 1'b0;
        forever begin
            #(CORE_HALF_NS);
            clk_core = ~clk_core;
            if (clk_core) begin
                clk_cfg = ~clk_cfg;
            end
        end
    end

    initial begin
        clk_smp = 1'b0;
        forever #(SMP_HALF_NS) clk_smp = ~clk_smp;
    end

    positano_avg u_dut (
        .clk_core          (clk_core),
        .clk_smp           (clk_smp),
        .clk_cfg           (clk_cfg),
        .scan_clk          (1'b0),
        .rst_core_n        (rst_core_n),
        .rst_smp_n         (rst_smp_n),
        .rst_cfg_n         (rst_cfg_n),
        .adc_valid         (1'b0),
        .adc_data          (64'd0),
        .enc_valid         (1'b0),
        .enc_index         (1'b0),
        .enc_time          (32'd0),
        .dram_rd_req_valid (dram_rd_req_valid),
        .dram_rd_req_ready (1'b1),
        .dram_rd_req_addr  (dram_rd_req_addr),
        .dram_rd_ret_valid (1'b0),
        .dram_rd_ret_ready (dram_rd_ret_ready),
        .dram_rd_ret_data  (256'd0),
        .dram_wr_req_valid (dram_wr_req_valid),
        .dram_wr_req_ready (1'b1),
        .dram_wr_req_addr  (dram_wr_req_addr),
        .dram_wr_dat_valid (dram_wr_dat_valid),
        .dram_wr_dat_ready (1'b1),
        .dram_wr_dat_data  (dram_wr_dat_data),
        .evt_valid         (evt_valid),
        .evt_ready         (1'b1),
        .evt_data          (evt_data),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (16'd0),
        .scan_out          (scan_out)
    );

    function automatic void fail(string message);
        errors++;
        $error("axi_order_tb: %0.1f ns: %s", $realtime, message);
    endfunction

    // The slave offers both write readies together, and only while address and data are both presented
    // The check samples at the falling edge, where the bench's and the slave's updates of the rising edge have settled.
    always @(negedge clk_cfg) begin
        if (rst_cfg_n) begin
            if (axi_awready != axi_wready) begin
                fail($sformatf("axi_awready %b and axi_wready %b apart", axi_awready, axi_wready));
            end
            if ((axi_awready || axi_wready) && !(axi_awvalid && axi_wvalid)) begin
                fail($sformatf("write ready offered with axi_awvalid %b and axi_wvalid %b", axi_awvalid, axi_wvalid));
            end
        end
    end

    // Register view: reset values, then every write that answered OKAY
    logic [31:0] expected [logic [11:0]];
    logic [31:0] field_mask [logic [11:0]];

    function automatic void expect_register(logic [11:0] address, logic [31:0] reset_value, logic [31:0] mask);
        expected[address] = reset_value;
        field_mask[address] = mask;
    endfunction

    function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] byte_mask;
        byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        expected[address] = ((expected[address] & ~byte_mask) | (data & byte_mask)) & field_mask[address];
    endfunction

    // Write with the address lead cycles ahead of the data (negative: the data first)
    // The data bus carries the complement of the data until axi_wvalid rises and after the handshake.
    task automatic write_access(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int lead, output logic [1:0] resp);
        int cycles;
        bit address_done;
        bit data_done;
        bit response_done;
        axi_awaddr <= address;
        axi_wdata <= ~data;
        axi_wstrb <= strobe;
        address_done = 0;
        data_done = 0;
        response_done = 0;
        resp = 2'bxx;
        cycles = 0;
        while (!response_done && cycles < TIMEOUT_CYCLES) begin
            if (!address_done && cycles == (lead < 0 ? -lead : 0)) begin
                axi_awvalid <= 1'b1;
            end
            if (!data_done && cycles == (lead > 0 ? lead : 0)) begin
                axi_wvalid <= 1'b1;
                axi_wdata <= data;
            end
            @(posedge clk_cfg);
            cycles++;
            if (axi_awvalid && axi_awready) begin
                address_done = 1;
                axi_awvalid <= 1'b0;
            end
            if (axi_wvalid && axi_wready) begin
                data_done = 1;
                axi_wvalid <= 1'b0;
                axi_wdata <= ~data;
            end
            if (axi_bvalid && axi_bready) begin
                if (!(address_done && data_done)) begin
                    fail($sformatf("write response to %h before its address and data were taken", address));
                end
                response_done = 1;
                resp = axi_bresp;
            end
        end
        if (!response_done) begin
            fail($sformatf("write of %h to %h with the address %0d cycles ahead did not complete (address %0s, data %0s)",
                           data, address, lead, address_done ? "taken" : "waiting", data_done ? "taken" : "waiting"));
        end

        // Withdraw what the slave left untaken, so that the next access starts clean
        if (!(address_done && data_done)) begin
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            axi_wdata <= ~data;
            @(posedge clk_cfg);
        end
    endtask

    task automatic read_access(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
        int cycles;
        bit address_done;
        axi_araddr <= address;
        axi_arvalid <= 1'b1;
        address_done = 0;
        data = 'x;
        resp = 2'bxx;
        for (cycles = 0; cycles < TIMEOUT_CYCLES; cycles++) begin
            @(posedge clk_cfg);
            if (axi_arvalid && axi_arready) begin
                address_done = 1;
                axi_arvalid <= 1'b0;
            end
            if (axi_rvalid && axi_rready) begin
                data = axi_rdata;
                resp = axi_rresp;
                break;
            end
        end
        if (cycles >= TIMEOUT_CYCLES) begin
            fail($sformatf("read of %h did not complete", address));
            axi_arvalid <= 1'b0;
            @(posedge clk_cfg);
        end
    endtask

    // Write, then read the register back through the read channel
    task automatic write_and_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int lead);
        logic [1:0] resp;
        logic [31:0] value;
        write_access(address, data, strobe, lead, resp);
        writes++;
        if (resp !== OKAY) begin
            fail($sformatf("write of %h to %h with the address %0d cycles ahead answered %b", data, address, lead, resp));
        end else begin
            apply_write(address, data, strobe);
        end
        repeat ($urandom_range(3)) @(posedge clk_cfg);
        read_access(address, value, resp);
        if (resp !== OKAY || value !== expected[address]) begin
            fail($sformatf("%h reads %h (%b) after a write of %h, strobe %b, address %0d cycles ahead; expected %h",
                           address, value, resp, data, strobe, lead, expected[address]));
        end
        repeat ($urandom_range(3)) @(posedge clk_cfg);
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        errors = 0;
        writes = 0;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b1;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b1;

        // Reset every domain together, as at power-on
        rst_core_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_cfg_n = 1'b0;
        repeat (40) @(posedge clk_cfg);
        rst_core_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_cfg_n = 1'b1;
        repeat (8) @(posedge clk_cfg);
        $display("axi_order_tb: out of reset, seed %0d", seed);

        for (int i = 0; i < 16; i++) begin
            expect_register(REG_WEIGHT + 12'(4 * i), 32'h0000_1000, 32'h0000_FFFF);
        end
        for (int c = 0; c < 4; c++) begin
            expect_register(REG_THRESH + 12'(4 * c), 32'h000F_FFFF, 32'h000F_FFFF);
        end
        expect_register(REG_IDLE_TIMEOUT, 32'h000F_4240, 32'h00FF_FFFF);

        // Address and data in either order, whole words
        foreach (LEADS[k]) begin
            write_and_check(REG_WEIGHT + 12'(4 * (k % 16)), $urandom(), 4'hF, LEADS[k]);
        end
        $display("axi_order_tb: %0d weight writes with the address from 8 cycles behind to 16 cycles ahead of the data", writes);

        // Byte strobes with the data late
        foreach (LEADS[k]) begin
            write_and_check(REG_THRESH + 12'(4 * (k % 4)), $urandom(), 4'(1 << (k % 3)), LEADS[k]);
        end
        write_and_check(REG_IDLE_TIMEOUT, $urandom(), 4'b0110, 4);
        write_and_check(REG_IDLE_TIMEOUT, $urandom(), 4'b0001, -4);
        $display("axi_order_tb: %0d writes in all", writes);

        if (errors == 0) begin
            $display("axi_order_tb: PASS");
        end else begin
            $display("axi_order_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #2ms;
        $fatal(1, "axi_order_tb: watchdog");
    end

endmodule
