// Bin writer done position test

module bin_writer_tb;

    localparam real PERIOD_NS = 9.4117;
    localparam logic [7:0] DRAM_BASE = 8'hA5;
    localparam logic [3:0] GRID = 4'd8;
    localparam int EPISODES = 40;
    localparam int SETTLE_CYCLES = 150;
    localparam int BURST_BINS = 16;

    logic         clk_core = 1'b0;
    logic         clk_writer;
    logic         rst_n;
    logic         rs_valid;
    logic [31:0]  rs_p;
    logic [63:0]  rs_data;
    logic         rs_run_start;
    logic         run_busy;
    logic         dram_wr_req_valid;
    logic         dram_wr_req_ready;
    logic [31:0]  dram_wr_req_addr;
    logic         dram_wr_dat_valid;
    logic         dram_wr_dat_ready;
    logic [63:0]  dram_wr_dat_data;
    logic [31:0]  wr_done_p;
    logic         wr_drop;
    logic [1:0]   wr_drop_rev;
    logic         wr_pad;
    logic [1:0]   wr_pad_rev;
    logic         drain_ack;
    logic [31:0]  wr_drop_count;
    logic         sticky_wr_drop;

    int           seed;
    int           errors;

    always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

    // Root gate of the unit, as at the top, held open
    clock_gate u_root_gate (
        .clk_in      (clk_core),
        .enable      (1'b1),
        .test_enable (1'b0),
        .clk_out     (clk_writer)
    );

    bin_writer u_dut (
        .clk               (clk_writer),
        .clk_free          (clk_core),
        .rst_n             (rst_n),
        .gate_en           (1'b1),
        .scan_en           (1'b0),
        .rs_valid          (rs_valid),
        .rs_p              (rs_p),
        .rs_data           (rs_data),
        .rs_run_start      (rs_run_start),
        .rs_g              (GRID),
        .run_busy          (run_busy),
        .rs_pending        (1'b0),
        .drain_req         (1'b0),
        .run_base          (DRAM_BASE),
        .count_clear       (1'b0),
        .sticky_clear      (1'b0),
        .dram_wr_req_valid (dram_wr_req_valid),
        .dram_wr_req_ready (dram_wr_req_ready),
        .dram_wr_req_addr  (dram_wr_req_addr),
        .dram_wr_dat_valid (dram_wr_dat_valid),
        .dram_wr_dat_ready (dram_wr_dat_ready),
        .dram_wr_dat_data  (dram_wr_dat_data),
        .wr_done_p         (wr_done_p),
        .wr_drop           (wr_drop),
        .wr_drop_rev       (wr_drop_rev),
        .wr_pad            (wr_pad),
        .wr_pad_rev        (wr_pad_rev),
        .drain_ack         (drain_ack),
        .wr_drop_count     (wr_drop_count),
        .sticky_wr_drop    (sticky_wr_drop)
    );

    function automatic void fail(string message);
        errors++;
        $error("bin_writer_tb: %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic logic [63:0] bin_data(int p);
        return {32'(p) ^ 32'h5A5A_0000, ~32'(p)};
    endfunction

    // Bursts by number (p / 16): first bin offered, request seen, beats accepted
    int           bins_offered;
    int           last_burst;
    bit           requested [int];
    int           beats [int];
    int           request_count;
    int           beat_burst [$];
    int           beat_number;
    logic [31:0]  done_before;
    bit           stall_request;
    bit           stall_data;
    int           drop_ends;
    int           settles;

    // DRAM write port model and the checks that hold in every cycle
    // The model decides at the rising edge and drives at the falling edge, because the unit samples
    // its inputs on a gated clock that a simulator may order after the bench's own updates.
    always @(posedge clk_core) begin
        if (rst_n) begin
            if (dram_wr_req_valid && dram_wr_req_ready) begin
                int burst;
                burst = int'(dram_wr_req_addr[21:7]);
                if (dram_wr_req_addr[6:0] != 7'd0 || dram_wr_req_addr[31:22] != {DRAM_BASE, 2'd0}) begin
                    fail($sformatf("request address %h is not a burst of revolution 0 at the base", dram_wr_req_addr));
                end
                if (burst > last_burst || (request_count != 0 && burst <= beat_burst[$])) begin
                    fail($sformatf("request for burst %0d out of order (last offered %0d)", burst, last_burst));
                end
                requested[burst] = 1;
                beats[burst] = 0;
                beat_burst.push_back(burst);
                request_count++;
            end
            if (dram_wr_dat_valid && dram_wr_dat_ready) begin
                if (beat_burst.size() == 0) begin
                    fail("write beat with no accepted request");
                end else begin
                    int p;
                    logic [63:0] expected;
                    p = BURST_BINS * beat_burst[0] + beat_number;
                    expected = (p < bins_offered) ? bin_data(p) : 64'd0;
                    if (dram_wr_dat_data !== expected) begin
                        fail($sformatf("beat %0d of burst %0d carries %h, expected %h", beat_number, beat_burst[0], dram_wr_dat_data, expected));
                    end
                    beats[beat_burst[0]]++;
                    beat_number++;
                    if (beat_number == BURST_BINS) begin
                        beat_number = 0;
                        void'(beat_burst.pop_front());
                    end
                end
            end

            // The done position moves only forward within a run
            if (wr_done_p < done_before) begin
                fail($sformatf("done position moved back from %0d to %0d", done_before, wr_done_p));
            end
            done_before = wr_done_p;
        end
    end

    always @(negedge clk_core) begin
        dram_wr_req_ready <= !stall_request;
        dram_wr_dat_ready <= !stall_data;
    end

    // Offer bins from the next p, one every spacing cycles; the stimulus changes at falling edges
    task automatic offer_bins(int count, int spacing);
        repeat (count) begin
            rs_valid <= 1'b1;
            rs_p <= 32'(bins_offered);
            rs_data <= bin_data(bins_offered);
            rs_run_start <= (bins_offered == 0);
            if (bins_offered % BURST_BINS == 0) begin
                last_burst = bins_offered / BURST_BINS;
            end
            bins_offered++;
            @(negedge clk_core);
            rs_valid <= 1'b0;
            rs_run_start <= 1'b0;
            repeat (spacing - 1) @(negedge clk_core);
        end
    endtask

    // With the port idle: the done position is past every burst that finished, in bin order,
    // by its last beat or by a drop, and never past a burst that still has beats to send
    task automatic check_settled(string where);
        int first_open;
        int last_complete;
        int dropped;
        int expected_low;
        int expected_high;
        first_open = last_burst + 1;
        last_complete = -1;
        dropped = 0;
        for (int k = last_burst; k >= 0; k--) begin
            if (!requested.exists(k)) begin
                dropped++;
            end else if (beats[k] != BURST_BINS) begin
                first_open = k;
            end
        end
        for (int k = 0; k < first_open; k++) begin
            if (requested.exists(k)) begin
                last_complete = k;
            end
        end
        if (first_open == last_burst + 1) begin
            expected_low = BURST_BINS * first_open;
            expected_high = expected_low;
        end else begin
            expected_low = BURST_BINS * (last_complete + 1);
            expected_high = BURST_BINS * first_open;
        end
        if (int'(wr_done_p) < expected_low || int'(wr_done_p) > expected_high) begin
            fail($sformatf("%s: done position %0d, expected %0d to %0d (bursts 0 to %0d, %0d dropped, first with beats to send %0d)",
                           where, wr_done_p, expected_low, expected_high, last_burst, dropped, first_open));
        end
        if (wr_drop_count != 32'(dropped)) begin
            fail($sformatf("%s: WR_DROP_COUNT is %0d with %0d bursts dropped", where, wr_drop_count, dropped));
        end
        if (sticky_wr_drop != (dropped != 0)) begin
            fail($sformatf("%s: drop flag %b with %0d bursts dropped", where, sticky_wr_drop, dropped));
        end
        if (first_open == last_burst + 1 && !requested.exists(last_burst)) begin
            drop_ends++;
        end
        settles++;
    endtask

    // Stall the data port until bursts drop, go on for a few bins and let the port settle
    task automatic run_episode(int episode);
        int spacing;
        int after;
        spacing = 2 + $urandom_range(2);
        offer_bins(20 + $urandom_range(40), spacing);
        stall_data = 1;
        if ($urandom_range(3) == 0) begin
            stall_request = 1;
        end
        offer_bins(40 + $urandom_range(80), spacing);
        stall_data = 0;
        stall_request = 0;
        after = ($urandom_range(1) == 0) ? 0 : $urandom_range(24);
        offer_bins(after, spacing);
        repeat (SETTLE_CYCLES) @(negedge clk_core);
        check_settled($sformatf("episode %0d", episode));
        $display("bin_writer_tb: episode %0d: %0d bins, %0d bursts requested, %0d dropped in all, done position %0d",
                 episode, bins_offered, request_count, wr_drop_count, wr_done_p);
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("bin_writer_tb: G = %0d, seed %0d", GRID, seed);
        errors = 0;
        rst_n = 1'b0;
        rs_valid = 1'b0;
        rs_p = '0;
        rs_data = '0;
        rs_run_start = 1'b0;
        run_busy = 1'b0;
        stall_request = 0;
        stall_data = 0;
        bins_offered = 0;
        last_burst = -1;
        request_count = 0;
        beat_number = 0;
        done_before = '0;
        drop_ends = 0;
        settles = 0;
        repeat (8) @(negedge clk_core);
        rst_n <= 1'b1;
        repeat (8) @(negedge clk_core);

        // Raise run_busy ahead of the first bin, as the interpolator does from the index edge
        run_busy <= 1'b1;
        repeat (4) @(negedge clk_core);
        for (int episode = 0; episode < EPISODES; episode++) begin
            run_episode(episode);
        end

        // End the run: the open burst is padded with zero beats and sent
        run_busy <= 1'b0;
        repeat (SETTLE_CYCLES) @(negedge clk_core);
        check_settled("after the run");
        $display("bin_writer_tb: %0d settled points, %0d with the done position at the end of a dropped burst", settles, drop_ends);
        if (drop_ends < 3) begin
            fail($sformatf("only %0d settled points followed a dropped burst", drop_ends));
        end
        if (wr_drop_count == 0) begin
            fail("no burst was dropped");
        end

        if (errors == 0) begin
            $display("bin_writer_tb: PASS");
        end else begin
            $display("bin_writer_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #20ms;
        $fatal(1, "bin_writer_tb: watchdog");
    end

endmodule
