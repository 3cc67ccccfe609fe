// Sample FIFO

module smp_fifo (
    input  logic        clk_smp,
    input  logic        clk_smp_write,
    input  logic        rst_smp_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        wr_valid,
    input  logic [87:0] wr_data,
    input  logic        gate_open,
    output logic        gate_enable,
    output logic        smp_valid,
    output logic [23:0] smp_index,
    output logic [63:0] smp_data,
    output logic [4:0]  smp_count,
    input  logic        smp_pop,
    output logic        smp_flush
);

    localparam int DEPTH = 16;
    localparam int POINTER = 5;

    // Packed, because the sign-off's RTL check cannot map an unpacked array with a clock per entry
    logic [DEPTH-1:0][87:0] entry;

    logic               write_ready;
    logic               core_running;
    logic [POINTER-1:0] write_bin;
    logic [POINTER-1:0] write_gray;
    logic [POINTER-1:0] read_gray_smp;
    logic [POINTER-1:0] read_bin_smp;
    logic               full;
    logic               push;
    logic               clk_write_pointer;
    logic [DEPTH-1:0]   clk_entry;

    logic               read_ready;
    logic               smp_running;
    logic [POINTER-1:0] write_gray_core;
    logic [POINTER-1:0] write_bin_core;
    logic [POINTER-1:0] read_bin;
    logic [POINTER-1:0] read_bin_next;
    logic [POINTER-1:0] read_gray;
    logic [POINTER-1:0] waiting;
    logic [POINTER-1:0] waiting_after_pop;
    logic               taken;
    logic               clk_read_pointer;

    function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [POINTER-1:0] to_binary(input logic [POINTER-1:0] gray);
        logic [POINTER-1:0] value;
        value[POINTER-1] = gray[POINTER-1];
        for (int i = POINTER - 2; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // Write side

    // Take the idle level into the sample domain for the write side's root gate
    sync_cell #(
        .STAGES(2)
    ) u_gate_sync (
        .clk   (clk_smp),
        .rst_n (rst_smp_n),
        .d     (gate_open),
        .q     (gate_enable)
    );

    // Mark the write side out of reset
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= 1'b1;
        end
    end

    // Take the core reset into the sample domain to empty the write side
    sync_cell #(
        .STAGES(2)
    ) u_core_reset_sync (
        .clk   (clk_smp),
        .rst_n (rst_smp_n),
        .d     (read_ready),
        .q     (core_running)
    );

    // Synchronize the read pointer
    for (genvar i = 0; i < POINTER; i++) begin : g_read_sync
        sync_cell #(
            .STAGES(2)
        ) u_sync (
            .clk   (clk_smp_write),
            .rst_n (rst_smp_n),
            .d     (read_gray[i]),
            .q     (read_gray_smp[i])
        );
    end

    assign read_bin_smp = to_binary(read_gray_smp);
    assign full = (write_bin[POINTER-1] != read_bin_smp[POINTER-1]) && (write_bin[POINTER-2:0] == read_bin_smp[POINTER-2:0]);

    // Drop a sample that finds the FIFO full
    assign push = wr_valid & ~full & core_running;

    // A gate in front of registers with an asynchronous reset also opens in reset, so that they take
    // their reset value even where the reset is low from the start and never falls.
    // Gate the write pointer on a push or the core reset
    clock_gate u_cg_write_pointer (
        .clk_in      (clk_smp_write),
        .enable      ((push | ~core_running) || !rst_smp_n),
        .test_enable (scan_en),
        .clk_out     (clk_write_pointer)
    );

    always_ff @(posedge clk_write_pointer or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            write_bin <= '0;
            write_gray <= '0;
        end else if (!core_running) begin
            write_bin <= '0;
            write_gray <= '0;
        end else begin
            write_bin <= write_bin + 1'b1;
            write_gray <= to_gray(write_bin + 1'b1);
        end
    end

    // Gate each entry on its own write
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        clock_gate u_cg_entry (
            .clk_in      (clk_smp_write),
            .enable      (push && (write_bin[POINTER-2:0] == (POINTER-1)'(i))),
            .test_enable (scan_en),
            .clk_out     (clk_entry[i])
        );

        always_ff @(posedge clk_entry[i]) begin
            entry[i] <= wr_data;
        end
    end

    // Read side

    // Mark the read side out of reset
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= 1'b1;
        end
    end

    // Take the sample reset level through two stages and the write pointer through three. The pointer jumps
    // to zero when rst_smp_n asserts, which is no Gray step and can be sampled garbled, so the flush must reach
    // the read registers no later than that sample. The extra stage covers a cycle of metastable delay on the level.
    sync_cell #(
        .STAGES(2)
    ) u_smp_reset_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (write_ready),
        .q     (smp_running)
    );

    for (genvar i = 0; i < POINTER; i++) begin : g_write_sync
        sync_cell #(
            .STAGES(3)
        ) u_sync (
            .clk   (clk_core),
            .rst_n (rst_core_n),
            .d     (write_gray[i]),
            .q     (write_gray_core[i])
        );
    end

    assign smp_flush = ~smp_running;
    assign write_bin_core = to_binary(write_gray_core);

    // Count the visible entries, with the pop taken at the last mux
    assign taken = smp_pop & smp_valid;
    assign read_bin_next = read_bin + 1'b1;
    assign waiting = write_bin_core - read_bin;
    assign waiting_after_pop = write_bin_core - read_bin_next;

    // Gate the read pointer on a pop or a flush
    clock_gate u_cg_read_pointer (
        .clk_in      (clk_core),
        .enable      ((smp_flush | taken) || !rst_core_n),
        .test_enable (scan_en),
        .clk_out     (clk_read_pointer)
    );

    always_ff @(posedge clk_read_pointer or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_bin <= '0;
            read_gray <= '0;
        end else if (smp_flush) begin
            read_bin <= '0;
            read_gray <= '0;
        end else begin
            read_bin <= read_bin_next;
            read_gray <= to_gray(read_bin_next);
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            smp_count <= '0;
            smp_valid <= 1'b0;
        end else if (smp_flush) begin
            smp_count <= '0;
            smp_valid <= 1'b0;
        end else if (taken) begin
            smp_count <= waiting_after_pop;
            smp_valid <= (waiting_after_pop != '0);
        end else begin
            smp_count <= waiting;
            smp_valid <= (waiting != '0);
        end
    end

    // Read the head entry
    assign {smp_index, smp_data} = entry[read_bin[POINTER-2:0]];

    // Check that the read side never sees more entries than the FIFO holds
    assert property (@(posedge clk_core) smp_count <= POINTER'(DEPTH));

endmodule
