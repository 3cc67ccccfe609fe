// Register file and AXI4-Lite slave

module cfg_regs #(
    parameter int CHANNELS = 4,
    parameter int COPY_DEPTH = 17,
    parameter int COPY_POINTER = $clog2(COPY_DEPTH)
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     axi_awvalid,
    output logic                     axi_awready,
    input  logic [11:0]              axi_awaddr,
    input  logic                     axi_wvalid,
    output logic                     axi_wready,
    input  logic [31:0]              axi_wdata,
    input  logic [3:0]               axi_wstrb,
    output logic                     axi_bvalid,
    input  logic                     axi_bready,
    output logic [1:0]               axi_bresp,
    input  logic                     axi_arvalid,
    output logic                     axi_arready,
    input  logic [11:0]              axi_araddr,
    output logic                     axi_rvalid,
    input  logic                     axi_rready,
    output logic [31:0]              axi_rdata,
    output logic [1:0]               axi_rresp,

    output logic                     cfg_enable,
    output logic [3:0]               cfg_grid,
    output logic [23:0]              cfg_idle_timeout,
    output logic [2:0]               cfg_corr_shift,
    output logic [7:0]               cfg_dram_base,
    input  logic                     settings_copy,
    input  logic [COPY_POINTER-1:0]  settings_row,
    input  logic [COPY_POINTER-1:0]  settings_read,
    output logic [64*CHANNELS-1:0]   next_weight,
    output logic [20*CHANNELS-1:0]   next_thresh,
    output logic [3:0]               next_base_shift,
    output logic                     count_clear,
    output logic [5:0]               sticky_clear,

    input  logic                     run_active,
    input  logic                     armed,
    input  logic                     idle,
    input  logic                     draining,
    input  logic [3:0]               g_active,
    input  logic [11:0]              rev_count,

    input  logic [31:0]              smp_overflow_count,
    input  logic [31:0]              wr_drop_count,
    input  logic [31:0]              missing_count,
    input  logic [31:0]              evt_drop_count,
    input  logic [31:0]              index_error_count,
    input  logic [31:0]              gap_count,
    input  logic [31:0]              bin_count,
    input  logic                     sticky_smp_overflow,
    input  logic                     sticky_wr_drop,
    input  logic                     sticky_evt_drop,
    input  logic                     sticky_index_error,
    input  logic                     sticky_gap,

    input  logic                     core_ready,
    output logic                     tbl_req,
    output logic                     tbl_write,
    output logic [8:0]               tbl_addr,
    output logic [31:0]              tbl_wdata,
    output logic [3:0]               tbl_wstrb,
    input  logic                     tbl_ack,
    input  logic [31:0]              tbl_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h5041_0100 | 32'(CHANNELS);
    localparam logic [1:0]  OKAY = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;
    localparam logic [23:0] IDLE_TIMEOUT_RESET = 24'h0F_4240;
    localparam logic [15:0] WEIGHT_RESET = 16'h1000;

    // Word addresses
    localparam logic [9:0] ID_WORD = 10'h000;
    localparam logic [9:0] CTRL_WORD = 10'h001;
    localparam logic [9:0] STATUS_WORD = 10'h002;
    localparam logic [9:0] GRID_WORD = 10'h003;
    localparam logic [9:0] IDLE_TIMEOUT_WORD = 10'h004;
    localparam logic [9:0] CORR_SHIFT_WORD = 10'h005;
    localparam logic [9:0] DRAM_BASE_WORD = 10'h006;
    localparam logic [9:0] BASE_SHIFT_WORD = 10'h007;
    localparam logic [9:0] THRESH_WORD = 10'h008;
    localparam logic [9:0] COUNT_CLEAR_WORD = 10'h00C;
    localparam logic [9:0] STICKY_WORD = 10'h00D;
    localparam logic [9:0] WEIGHT_WORD = 10'h010;
    localparam logic [9:0] SMP_OVERFLOW_WORD = 10'h020;
    localparam logic [9:0] WR_DROP_WORD = 10'h021;
    localparam logic [9:0] MISSING_WORD = 10'h022;
    localparam logic [9:0] EVT_DROP_WORD = 10'h023;
    localparam logic [9:0] INDEX_ERROR_WORD = 10'h024;
    localparam logic [9:0] GAP_WORD = 10'h025;
    localparam logic [9:0] BIN_WORD = 10'h026;

    typedef enum logic [2:0] {
        ACCESS_IDLE,
        WRITE_ACK,
        WRITE_TABLE,
        WRITE_RESPONSE,
        READ_ACK,
        READ_TABLE,
        READ_RESPONSE
    } access_state_t;

    access_state_t state;

    logic        aw_pending;
    logic [11:0] aw_addr;
    logic        w_pending;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        ar_pending;
    logic [11:0] ar_addr;

    logic [3:0]  base_shift;
    logic [19:0] thresh [CHANNELS];
    logic [15:0] weight [4*CHANNELS];
    logic        sticky_table_refused;

    logic [9:0]  write_word;
    logic [9:0]  read_word;
    logic [31:0] write_mask;
    logic        write_start;
    logic        write_table;
    logic        write_refused;
    logic        write_mapped;
    logic        read_start;
    logic        read_table;
    logic        read_mapped;
    logic [31:0] read_value;
    logic        read_load;
    logic        table_write;
    logic        table_read;

    logic        core_running;
    logic [2:0]  ack_delay;
    logic        table_done;

    logic        clk_tbl_addr;
    logic        clk_tbl_wdata;
    logic        clk_axi_rdata;
    logic        clk_cfg_dram_base;

    // The copies are packed, because the sign-off's RTL check cannot map an unpacked array that is written on
    // a clock per entry.
    logic [COPY_DEPTH-1:0][64*CHANNELS-1:0] copy_weight;
    logic [COPY_DEPTH-1:0][20*CHANNELS-1:0] copy_thresh;
    logic [COPY_DEPTH-1:0][3:0]             copy_base_shift;

    // Register the address and data channels at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_pending <= 1'b0;
            w_pending <= 1'b0;
            ar_pending <= 1'b0;
        end else begin
            aw_pending <= axi_awvalid;
            w_pending <= axi_wvalid;
            ar_pending <= axi_arvalid;
        end
    end

    always_ff @(posedge clk) begin
        aw_addr <= axi_awaddr;
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
        ar_addr <= axi_araddr;
    end

    // Decode the pending requests, write first
    assign write_word = aw_addr[11:2];
    assign read_word = ar_addr[11:2];
    assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
    assign write_start = (state == ACCESS_IDLE) && aw_pending && w_pending;
    assign read_start = (state == ACCESS_IDLE) && !(aw_pending && w_pending) && ar_pending;
    assign write_table = write_word[9];
    assign read_table = read_word[9];
    assign write_refused = cfg_enable || run_active;

    always_comb begin
        write_mapped = 1'b1;
        if (write_word[9]) begin
            write_mapped = 1'b1;
        end else if (write_word[9:2] == THRESH_WORD[9:2]) begin
            write_mapped = (32'(write_word[1:0]) < CHANNELS);
        end else if (write_word[9:4] == WEIGHT_WORD[9:4]) begin
            write_mapped = (32'(write_word[3:2]) < CHANNELS);
        end else begin
            unique case (write_word)
                ID_WORD,
                CTRL_WORD,
                STATUS_WORD,
                GRID_WORD,
                IDLE_TIMEOUT_WORD,
                CORR_SHIFT_WORD,
                DRAM_BASE_WORD,
                BASE_SHIFT_WORD,
                COUNT_CLEAR_WORD,
                STICKY_WORD,
                SMP_OVERFLOW_WORD,
                WR_DROP_WORD,
                MISSING_WORD,
                EVT_DROP_WORD,
                INDEX_ERROR_WORD,
                GAP_WORD,
                BIN_WORD: write_mapped = 1'b1;
                default: write_mapped = 1'b0;
            endcase
        end
    end

    // Select the read value
    always_comb begin
        read_value = '0;
        read_mapped = 1'b1;
        if (read_word[9]) begin
            read_mapped = 1'b1;
        end else if (read_word[9:2] == THRESH_WORD[9:2]) begin
            read_mapped = (32'(read_word[1:0]) < CHANNELS);
            read_value[19:0] = thresh[read_word[1:0]];
        end else if (read_word[9:4] == WEIGHT_WORD[9:4]) begin
            read_mapped = (32'(read_word[3:2]) < CHANNELS);
            read_value[15:0] = weight[read_word[3:0]];
        end else begin
            unique case (read_word)
                ID_WORD: read_value = ID_VALUE;
                CTRL_WORD: read_value[0] = cfg_enable;
                STATUS_WORD: read_value[19:0] = {rev_count, g_active, draining, idle, armed, run_active};
                GRID_WORD: read_value[3:0] = cfg_grid;
                IDLE_TIMEOUT_WORD: read_value[23:0] = cfg_idle_timeout;
                CORR_SHIFT_WORD: read_value[2:0] = cfg_corr_shift;
                DRAM_BASE_WORD: read_value[31:24] = cfg_dram_base;
                BASE_SHIFT_WORD: read_value[3:0] = base_shift;
                COUNT_CLEAR_WORD: read_value = '0;
                STICKY_WORD: read_value[5:0] = {sticky_gap, sticky_index_error, sticky_table_refused, sticky_evt_drop, sticky_wr_drop, sticky_smp_overflow};
                SMP_OVERFLOW_WORD: read_value = smp_overflow_count;
                WR_DROP_WORD: read_value = wr_drop_count;
                MISSING_WORD: read_value = missing_count;
                EVT_DROP_WORD: read_value = evt_drop_count;
                INDEX_ERROR_WORD: read_value = index_error_count;
                GAP_WORD: read_value = gap_count;
                BIN_WORD: read_value = bin_count;
                default: read_mapped = 1'b0;
            endcase
        end
    end

    // Take the core reset level through two stages and the table acknowledge through three. A core reset
    // clears the acknowledge at any moment, which can look like a completed access, so the reset must be
    // seen no later than that value; the extra stage covers a cycle of metastable delay on the level.
    sync_cell #(
        .STAGES(2)
    ) u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_running)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_delay <= '0;
        end else begin
            ack_delay <= {ack_delay[1:0], tbl_ack};
        end
    end

    assign table_done = (ack_delay[2] == tbl_req);

    // Toggle a table request through port 0, and fall back to the acknowledge level while the core is in reset.
    // The request toggle resets to 0 with this domain, which may replay the last access once: the write flag
    // resets to a read and the address and data keep their values, so the replay changes nothing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_req <= 1'b0;
            tbl_write <= 1'b0;
        end else if (!core_running) begin
            tbl_req <= ack_delay[2];
        end else if (write_start && write_table && !write_refused) begin
            tbl_req <= ~tbl_req;
            tbl_write <= 1'b1;
        end else if (read_start && read_table) begin
            tbl_req <= ~tbl_req;
            tbl_write <= 1'b0;
        end
    end

    assign table_write = core_running && write_start && write_table && !write_refused;
    assign table_read = core_running && read_start && read_table;

    // Gate the table address and write data
    clock_gate u_cg_tbl_addr (
        .clk_in      (clk),
        .enable      (table_write || table_read),
        .test_enable (scan_en),
        .clk_out     (clk_tbl_addr)
    );

    clock_gate u_cg_tbl_wdata (
        .clk_in      (clk),
        .enable      (table_write),
        .test_enable (scan_en),
        .clk_out     (clk_tbl_wdata)
    );

    always_ff @(posedge clk_tbl_addr) begin
        tbl_addr <= table_write ? write_word[8:0] : read_word[8:0];
    end

    always_ff @(posedge clk_tbl_wdata) begin
        tbl_wdata <= w_data;
        tbl_wstrb <= w_strb;
    end

    // Serve one access at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACCESS_IDLE;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_bresp <= OKAY;
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
        end else begin
            axi_awready <= write_start;
            axi_wready <= write_start;
            axi_arready <= read_start;
            unique case (state)
                ACCESS_IDLE: begin
                    if (write_start) begin
                        if (!write_table) begin
                            axi_bresp <= write_mapped ? OKAY : SLVERR;
                            state <= WRITE_ACK;
                        end else if (!core_running || write_refused) begin
                            axi_bresp <= SLVERR;
                            state <= WRITE_ACK;
                        end else begin
                            state <= WRITE_TABLE;
                        end
                    end else if (read_start) begin
                        if (!read_table || !core_running) begin
                            state <= READ_ACK;
                        end else begin
                            state <= READ_TABLE;
                        end
                    end
                end
                WRITE_ACK: begin
                    axi_bvalid <= 1'b1;
                    state <= WRITE_RESPONSE;
                end
                WRITE_TABLE: begin
                    if (!core_running) begin
                        axi_bresp <= SLVERR;
                        axi_bvalid <= 1'b1;
                        state <= WRITE_RESPONSE;
                    end else if (table_done) begin
                        axi_bresp <= OKAY;
                        axi_bvalid <= 1'b1;
                        state <= WRITE_RESPONSE;
                    end
                end
                WRITE_RESPONSE: begin
                    if (axi_bready) begin
                        axi_bvalid <= 1'b0;
                        state <= ACCESS_IDLE;
                    end
                end
                READ_ACK: begin
                    axi_rvalid <= 1'b1;
                    state <= READ_RESPONSE;
                end
                READ_TABLE: begin
                    if (!core_running || table_done) begin
                        axi_rvalid <= 1'b1;
                        state <= READ_RESPONSE;
                    end
                end
                READ_RESPONSE: begin
                    if (axi_rready) begin
                        axi_rvalid <= 1'b0;
                        state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // Gate the read data and response
    assign read_load = (read_start && (!read_table || !core_running)) || (state == READ_TABLE && (!core_running || table_done));

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    clock_gate u_cg_axi_rdata (
        .clk_in      (clk),
        .enable      (read_load || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_axi_rdata)
    );

    always_ff @(posedge clk_axi_rdata or negedge rst_n) begin
        if (!rst_n) begin
            axi_rdata <= '0;
            axi_rresp <= OKAY;
        end else if (state == READ_TABLE) begin
            axi_rdata <= core_running ? tbl_rdata : '0;
            axi_rresp <= core_running ? OKAY : SLVERR;
        end else if (!read_table) begin
            axi_rdata <= read_value;
            axi_rresp <= read_mapped ? OKAY : SLVERR;
        end else begin
            axi_rdata <= '0;
            axi_rresp <= SLVERR;
        end
    end

    // Write the settings byte by byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_grid <= 4'd3;
            cfg_corr_shift <= '0;
            base_shift <= 4'd8;
        end else if (write_start && !write_table) begin
            unique case (write_word)
                CTRL_WORD: begin
                    if (w_strb[0]) begin
                        cfg_enable <= w_data[0];
                    end
                end
                GRID_WORD: begin
                    if (w_strb[0]) begin
                        cfg_grid <= (w_data[3:0] > 4'd8) ? 4'd8 : w_data[3:0];
                    end
                end
                CORR_SHIFT_WORD: begin
                    if (w_strb[0]) begin
                        cfg_corr_shift <= w_data[2:0];
                    end
                end
                BASE_SHIFT_WORD: begin
                    if (w_strb[0]) begin
                        base_shift <= w_data[3:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    for (genvar b = 0; b < 3; b++) begin : g_idle_timeout
        logic clk_idle_timeout;

        // Gate the byte
        clock_gate u_cg_idle_timeout (
            .clk_in      (clk),
            .enable      ((write_start && write_word == IDLE_TIMEOUT_WORD && w_strb[b]) || !rst_n),
            .test_enable (scan_en),
            .clk_out     (clk_idle_timeout)
        );

        always_ff @(posedge clk_idle_timeout or negedge rst_n) begin
            if (!rst_n) begin
                cfg_idle_timeout[8*b +: 8] <= IDLE_TIMEOUT_RESET[8*b +: 8];
            end else begin
                cfg_idle_timeout[8*b +: 8] <= w_data[8*b +: 8];
            end
        end
    end

    // Gate the DRAM base
    clock_gate u_cg_cfg_dram_base (
        .clk_in      (clk),
        .enable      ((write_start && write_word == DRAM_BASE_WORD && w_strb[3]) || !rst_n),
        .test_enable (scan_en),
        .clk_out     (clk_cfg_dram_base)
    );

    always_ff @(posedge clk_cfg_dram_base or negedge rst_n) begin
        if (!rst_n) begin
            cfg_dram_base <= '0;
        end else begin
            cfg_dram_base <= w_data[31:24];
        end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_thresh
        for (genvar b = 0; b < 2; b++) begin : g_byte
            logic clk_thresh;

            // Gate the byte
            clock_gate u_cg_thresh (
                .clk_in      (clk),
                .enable      ((write_start && write_word == THRESH_WORD + 10'(c) && w_strb[b]) || !rst_n),
                .test_enable (scan_en),
                .clk_out     (clk_thresh)
            );

            always_ff @(posedge clk_thresh or negedge rst_n) begin
                if (!rst_n) begin
                    thresh[c][8*b +: 8] <= 8'hFF;
                end else begin
                    thresh[c][8*b +: 8] <= w_data[8*b +: 8];
                end
            end
        end

        // Keep the top four bits on the register clock, too few for a gate of their own
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                thresh[c][19:16] <= 4'hF;
            end else if (write_start && write_word == THRESH_WORD + 10'(c) && w_strb[2]) begin
                thresh[c][19:16] <= w_data[19:16];
            end
        end
    end

    for (genvar i = 0; i < 4 * CHANNELS; i++) begin : g_weight
        for (genvar b = 0; b < 2; b++) begin : g_byte
            logic clk_weight;

            // Gate the byte
            clock_gate u_cg_weight (
                .clk_in      (clk),
                .enable      ((write_start && write_word == WEIGHT_WORD + 10'(i) && w_strb[b]) || !rst_n),
                .test_enable (scan_en),
                .clk_out     (clk_weight)
            );

            always_ff @(posedge clk_weight or negedge rst_n) begin
                if (!rst_n) begin
                    weight[i][8*b +: 8] <= WEIGHT_RESET[8*b +: 8];
                end else begin
                    weight[i][8*b +: 8] <= w_data[8*b +: 8];
                end
            end
        end
    end

    // Copy the settings for the revolution that starts at the core's index edge
    // A copy takes each register's value from before a write in the same cycle. The rows have no reset, so that
    // the core keeps the copies of waiting revolutions through a reset of this domain, and they are not on the
    // scan chains, which have no room for 5,780 more flip-flops. In shift they load the registers' shifted values.
    // Each row's gate is enabled straight from the core's request and row registers, a path that is timed as
    // synchronous.
    for (genvar r = 0; r < COPY_DEPTH; r++) begin : g_copy
        logic clk_copy;

        // Gate the row
        clock_gate u_cg_copy (
            .clk_in      (clk),
            .enable      (settings_copy && settings_row == COPY_POINTER'(r)),
            .test_enable (scan_en),
            .clk_out     (clk_copy)
        );

        always_ff @(posedge clk_copy) begin
            copy_base_shift[r] <= base_shift;
            for (int c = 0; c < CHANNELS; c++) begin
                copy_thresh[r][20*c +: 20] <= thresh[c];
            end
            for (int i = 0; i < 4 * CHANNELS; i++) begin
                copy_weight[r][16*i +: 16] <= weight[i];
            end
        end
    end

    // Offer the row of the revolution whose first bin is on its way
    assign next_base_shift = copy_base_shift[settings_read];
    assign next_thresh = copy_thresh[settings_read];
    assign next_weight = copy_weight[settings_read];

    // Send the clears to the counting units as one-cycle pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_clear <= 1'b0;
            sticky_clear <= '0;
        end else begin
            count_clear <= write_start && (write_word == COUNT_CLEAR_WORD);
            sticky_clear <= (write_start && write_word == STICKY_WORD) ? (w_data[5:0] & write_mask[5:0]) : '0;
        end
    end

    // Keep the refused table write flag, cleared with the core's sticky bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_table_refused <= 1'b0;
        end else if (write_start && write_table && write_refused && core_running) begin
            sticky_table_refused <= 1'b1;
        end else if (sticky_clear[3] || !core_running) begin
            sticky_table_refused <= 1'b0;
        end
    end

endmodule
