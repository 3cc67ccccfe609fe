// Sample FIFO

module smp_fifo (
    input  logic        clk_smp,
    input  logic        clk_smp_write,
    input  logic        rst_smp_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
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

    logic [87:0]        entry [DEPTH];

    logic               write_ready;
    logic               core_running;
    logic [POINTER-1:0] write_bin;
    logic [POINTER-1:0] write_gray;
    logic [POINTER-1:0] read_gray_smp;
    logic [POINTER-1:0] read_bin_smp;
    logic               full;
    logic               push;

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

    always_ff @(posedge clk_smp_write or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            write_bin <= '0;
            write_gray <= '0;
        end else if (!core_running) begin
            write_bin <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_bin <= write_bin + 1'b1;
            write_gray <= to_gray(write_bin + 1'b1);
        end
    end

    always_ff @(posedge clk_smp_write) begin
        if (push) begin
            entry[write_bin[POINTER-2:0]] <= wr_data;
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

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_bin <= '0;
            read_gray <= '0;
            smp_count <= '0;
            smp_valid <= 1'b0;
        end else if (smp_flush) begin
            read_bin <= '0;
            read_gray <= '0;
            smp_count <= '0;
            smp_valid <= 1'b0;
        end else if (taken) begin
            read_bin <= read_bin_next;
            read_gray <= to_gray(read_bin_next);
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
