// Prefetch walk and drain test

module prefetch_tb;

    localparam real PERIOD_NS = 9.4117;
    localparam logic [31:0] LEAD = 32'd1008;
    localparam int RETURN_LATENCY = 12;
    localparam logic [7:0] DRAM_BASE = 8'h5A;

    logic         clk_core = 1'b0;
    logic         clk_prefetch;
    logic         rst_n;
    logic         gate_en;
    logic         rs_valid;
    logic [31:0]  rs_p;
    logic         rs_run_start;
    logic [3:0]   rs_g;
    logic         run_active;
    logic         drain_req;
    logic [31:0]  wr_done_p;
    logic         dram_rd_req_valid;
    logic         dram_rd_req_ready;
    logic [31:0]  dram_rd_req_addr;
    logic         dram_rd_ret_valid;
    logic         dram_rd_ret_ready;
    logic [255:0] dram_rd_ret_data;
    logic [2:0]   buf_wr_en;
    logic [26:0]  buf_wr_addr;
    logic [191:0] buf_wr_even;
    logic [191:0] buf_wr_odd;
    logic [2:0]   group_done;
    logic         tag_clear;
    logic         drain_ack;

    string        test;
    int           grid;
    int           seed;
    int           errors;
    longint       cycle;

    always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

    // Root gate of the unit, as at the top
    clock_gate u_root_gate (
        .clk_in      (clk_core),
        .enable      (gate_en),
        .test_enable (1'b0),
        .clk_out     (clk_prefetch)
    );

    prefetch u_dut (
        .clk               (clk_prefetch),
        .clk_free          (clk_core),
        .rst_n             (rst_n),
        .gate_en           (gate_en),
        .scan_en           (1'b0),
        .rs_valid          (rs_valid),
        .rs_p              (rs_p),
        .rs_run_start      (rs_run_start),
        .rs_g              (rs_g),
        .run_active        (run_active),
        .drain_req         (drain_req),
        .wr_done_p         (wr_done_p),
        .run_base          (DRAM_BASE),
        .dram_rd_req_valid (dram_rd_req_valid),
        .dram_rd_req_ready (dram_rd_req_ready),
        .dram_rd_req_addr  (dram_rd_req_addr),
        .dram_rd_ret_valid (dram_rd_ret_valid),
        .dram_rd_ret_ready (dram_rd_ret_ready),
        .dram_rd_ret_data  (dram_rd_ret_data),
        .buf_wr_en         (buf_wr_en),
        .buf_wr_addr       (buf_wr_addr),
        .buf_wr_even       (buf_wr_even),
        .buf_wr_odd        (buf_wr_odd),
        .group_done        (group_done),
        .tag_clear         (tag_clear),
        .drain_ack         (drain_ack)
    );

    function automatic void fail(string message);
        errors++;
        $error("prefetch_tb: %0.1f ns: %s", $realtime, message);
    endfunction

    // Bins per revolution, as a shift
    function automatic int rev_shift();
        return 11 + grid;
    endfunction

    // Address of the prior of group q for slot d, by the DRAM layout
    function automatic logic [31:0] prior_address(logic [31:0] q, int d);
        logic [31:0] prior;
        logic [31:0] rev;
        logic [31:0] angle;
        prior = q - (32'(d) << rev_shift());
        rev = prior >> rev_shift();
        angle = prior & ((32'd1 << rev_shift()) - 32'd1);
        return {DRAM_BASE, 24'd0} + {8'd0, rev[1:0], 22'd0} + (angle << 3);
    endfunction

    // Slot d of group q has a prior inside the run
    function automatic bit prior_in_run(logic [31:0] q, int d);
        return (q >> rev_shift()) >= 32'(d);
    endfunction

    // DRAM read port: requests in order, two beats each after a fixed latency
    typedef struct {
        logic [31:0] address;
        longint      due;
    } read_t;

    read_t        reads[$];
    bit           second_beat;
    logic         ret_valid_next;
    logic [255:0] ret_data_next;
    logic         req_ready_next;
    logic [31:0]  done_next;
    longint       requests_accepted;
    longint       beats_taken;
    bit           acknowledged;

    // Resampler position and the writer's done position
    logic [31:0] p_next;
    logic [31:0] run_first;
    logic [31:0] restart_p;

    // Walk that the specification gives, followed request by request
    bit          walk_synced;
    bit          walk_wrapped;
    logic [31:0] walk_q;
    int          walk_d;
    longint      walk_requests;

    function automatic void walk_step(inout logic [31:0] q, inout int d);
        if (d < 3 && prior_in_run(q, d + 1)) begin
            d++;
        end else begin
            do begin
                q += 32'd8;
            end while (!prior_in_run(q, 1));
            d = 1;
        end
    endfunction

    function automatic void check_request(logic [31:0] address);
        logic [31:0] q;
        int d;
        if (!walk_synced) begin
            // Take the first request after the restart as slot 1 of a group near p
            for (logic [31:0] offset = 0; offset < 32'd1200; offset += 32'd8) begin
                q = (restart_p & ~32'd7) - 32'd64 + offset;
                if (!walk_synced && prior_in_run(q, 1) && prior_address(q, 1) == address) begin
                    walk_synced = 1;
                    walk_q = q;
                    walk_d = 1;
                end
            end
            if (!walk_synced) begin
                fail($sformatf("first request %h after the restart at p = %h names no group near it", address, restart_p));
                return;
            end
            $display("prefetch_tb: walk starts at group %h", walk_q);
        end else begin
            q = walk_q;
            d = walk_d;
            walk_step(q, d);
            if (q < walk_q) begin
                walk_wrapped = 1;
                $display("prefetch_tb: %0.1f ns: walk crossed p = 2^32, next group %h slot %0d", $realtime, q, d);
            end
            walk_q = q;
            walk_d = d;
            if (address != prior_address(q, d)) begin
                fail($sformatf("request %0d read %h, expected group %h slot %0d at %h", walk_requests, address, q, d, prior_address(q, d)));
            end
        end
        if ($signed(walk_q - (p_next + LEAD)) >= 0) begin
            fail($sformatf("group %h requested with the next bin at %h, beyond the lead", walk_q, p_next));
        end
        walk_requests++;
    endfunction

    // Port model, resampler tracking, the writer's done position and the checks
    // The model decides at the rising edge and drives at the falling edge, because the unit samples
    // its inputs on gated clocks that a simulator may order after the bench's own updates.
    always @(posedge clk_core) begin
        cycle++;
        if (!rst_n) begin
            reads.delete();
            second_beat = 0;
            ret_valid_next = 1'b0;
            req_ready_next = 1'b0;
        end else begin
            if (rs_valid) begin
                if (rs_run_start || rs_p != p_next) begin
                    run_first = rs_p;
                    restart_p = rs_p;
                end
                p_next = rs_p + 32'd1;
            end
            done_next = (p_next - run_first >= 32'd48) ? ((p_next - 32'd48) & ~32'd15) : run_first;

            if (dram_rd_req_valid && dram_rd_req_ready) begin
                reads.push_back('{address: dram_rd_req_addr, due: cycle + RETURN_LATENCY});
                requests_accepted++;
                if (test == "wrap") begin
                    check_request(dram_rd_req_addr);
                end
            end
            if (dram_rd_ret_valid && dram_rd_ret_ready) begin
                beats_taken++;
                if (second_beat) begin
                    void'(reads.pop_front());
                end
                second_beat = !second_beat;
            end

            if (reads.size() != 0 && reads[0].due <= cycle) begin
                ret_valid_next = 1'b1;
                ret_data_next = {8{reads[0].address ^ 32'(second_beat)}};
            end else begin
                ret_valid_next = 1'b0;
            end
            req_ready_next = ($urandom_range(7) != 0);

            // Check the drain acknowledge: nothing outstanding, and nothing offered until the drain request ends
            if (test == "drain") begin
                if (drain_ack && requests_accepted * 2 != beats_taken) begin
                    fail($sformatf("drain acknowledged with %0d reads accepted and %0d beats returned",
                                   requests_accepted, beats_taken));
                end
                if (acknowledged && dram_rd_req_valid) begin
                    fail($sformatf("read request %h offered after the drain acknowledge", dram_rd_req_addr));
                end
                if (!gate_en && dram_rd_req_valid && dram_rd_req_ready) begin
                    fail($sformatf("read request %h accepted while the unit is gated", dram_rd_req_addr));
                end
                if (!drain_req) begin
                    acknowledged = 0;
                end else if (drain_ack) begin
                    acknowledged = 1;
                end
            end
        end
    end

    always @(negedge clk_core) begin
        dram_rd_ret_valid <= ret_valid_next;
        dram_rd_ret_data <= ret_data_next;
        dram_rd_req_ready <= req_ready_next;
        wr_done_p <= done_next;
    end

    // Idle entry as the power controller does it: close the gate after the acknowledge
    bit wake;

    always @(posedge clk_core) begin
        if (!rst_n || wake) begin
            gate_en <= 1'b1;
        end else if (drain_req && drain_ack) begin
            gate_en <= 1'b0;
        end
    end

    task automatic idle_cycles(int count);
        repeat (count) @(negedge clk_core);
    endtask

    // Offer one bin at the next rising edge; the stimulus changes at falling edges
    task automatic send_bin(logic [31:0] p, logic start);
        rs_valid <= 1'b1;
        rs_p <= p;
        rs_run_start <= start;
        @(negedge clk_core);
        rs_valid <= 1'b0;
        rs_run_start <= 1'b0;
    endtask

    // Bins from first up to but not including last, each cycle with probability 3/4
    task automatic stream(logic [31:0] first, logic [31:0] last);
        logic [31:0] p;
        p = first;
        while (p != last) begin
            if ($urandom_range(3) != 0) begin
                send_bin(p, 1'b0);
                p++;
            end else begin
                idle_cycles(1);
            end
        end
    endtask

    // Across the wrap of p: revolutions before it have every slot, those after it start again at revolution 0
    task automatic run_wrap();
        logic [31:0] jump_p;
        logic [31:0] last_p;
        jump_p = 32'd0 - (32'd2 << rev_shift());
        last_p = (32'd2 << rev_shift()) + 32'd1500;
        $display("prefetch_tb: G = %0d, run from p = 0, then p jumps to %h and runs to %h", grid, jump_p, last_p);
        rs_g <= 4'(grid);
        run_active <= 1'b1;
        idle_cycles(4);
        send_bin(32'd0, 1'b1);
        stream(32'd1, 32'd200);
        idle_cycles(100);
        stream(jump_p, last_p);
        idle_cycles(400);
        begin
            logic [31:0] q;
            int d;
            q = walk_q;
            d = walk_d;
            walk_step(q, d);
            if ($signed(q - (p_next + LEAD)) < 0) begin
                fail($sformatf("group %h slot %0d is within the lead of p = %h but was never requested", q, d, p_next));
            end
        end
        if (!walk_wrapped) begin
            fail("the walk never crossed p = 2^32");
        end
        $display("prefetch_tb: %0d requests followed the walk, last group %h slot %0d", walk_requests, walk_q, walk_d);
    endtask

    // Drain requested at each offset from the bin that lets the next group in, with no read outstanding
    task automatic run_drain();
        logic [31:0] p;
        int waited;
        rs_g <= 4'(grid);
        for (int episode = 0; episode < 10; episode++) begin
            int offset;
            offset = episode % 5;
            wake = 0;
            run_active <= 1'b1;
            idle_cycles(4);
            send_bin(32'd0, 1'b1);
            p = 32'd1100 + 32'($urandom_range(400));
            stream(32'd1, p);

            // Slow the spindle until a bin moves the lead onto a new group
            for (int count = 0; count < 12 || (p & 32'd7) != 32'd0; count++) begin
                idle_cycles(40);
                send_bin(p, 1'b0);
                p++;
            end

            // Raise the drain request offset edges after the bin is offered, and end the run one edge later
            idle_cycles(40);
            rs_valid <= 1'b1;
            rs_p <= p;
            for (int edge_count = 0; edge_count <= offset + 1; edge_count++) begin
                if (edge_count == offset) begin
                    drain_req <= 1'b1;
                end
                if (edge_count == offset + 1) begin
                    run_active <= 1'b0;
                end else begin
                    @(negedge clk_core);
                    rs_valid <= 1'b0;
                end
            end

            waited = 0;
            while (!(drain_ack && drain_req) && waited < 2000) begin
                @(negedge clk_core);
                waited++;
            end
            if (waited >= 2000) begin
                fail($sformatf("episode %0d: no drain acknowledge", episode));
            end
            idle_cycles(30);
            $display("prefetch_tb: episode %0d: drain requested %0d cycles after the bin at p = %h was offered, acknowledged after %0d cycles",
                     episode, offset, p, waited);

            // Wake on the next encoder edge
            wake = 1;
            drain_req <= 1'b0;
            idle_cycles(40);
        end
        wake = 0;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "wrap";
        if (!$value$plusargs("grid=%d", grid)) grid = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("prefetch_tb: test %s, G = %0d, seed %0d", test, grid, seed);
        errors = 0;
        rst_n = 1'b0;
        rs_valid = 1'b0;
        rs_p = '0;
        rs_run_start = 1'b0;
        rs_g = '0;
        run_active = 1'b0;
        drain_req = 1'b0;
        wr_done_p = '0;
        dram_rd_ret_data = '0;
        ret_valid_next = 1'b0;
        ret_data_next = '0;
        req_ready_next = 1'b0;
        done_next = '0;
        p_next = '0;
        run_first = '0;
        idle_cycles(8);
        rst_n <= 1'b1;
        idle_cycles(8);

        if (test == "wrap") begin
            run_wrap();
        end else if (test == "drain") begin
            run_drain();
        end else begin
            fail($sformatf("unknown test %s", test));
        end

        if (requests_accepted == 0) begin
            fail("no read request was made");
        end
        $display("prefetch_tb: %0d reads, %0d beats returned", requests_accepted, beats_taken);
        if (errors == 0) begin
            $display("prefetch_tb: PASS");
        end else begin
            $display("prefetch_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #50ms;
        $fatal(1, "prefetch_tb: watchdog");
    end

endmodule
