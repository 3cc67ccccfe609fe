// Capture pulse testbench

`timescale 1ns / 1ps

module capture_tb;

    localparam realtime CORE_PERIOD = 9.4117ns;
    localparam realtime SMP_PERIOD = 10.0ns;
    localparam realtime SCAN_PERIOD = 40.0ns;
    localparam realtime TOLERANCE = 0.01ns;
    localparam int CONTROLLERS = 2;
    localparam int CORE = 0;
    localparam int SMP = 1;
    localparam int PULSES = 2;

    logic         clk_core = 1'b0;
    logic         clk_smp = 1'b0;
    logic         clk_cfg = 1'b0;
    logic         scan_clk = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_smp_n = 1'b0;
    logic         rst_cfg_n = 1'b0;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    wire          dram_rd_req_valid;
    wire  [31:0]  dram_rd_req_addr;
    wire          dram_rd_ret_ready;
    wire          dram_wr_req_valid;
    wire  [31:0]  dram_wr_req_addr;
    wire          dram_wr_dat_valid;
    wire  [63:0]  dram_wr_dat_data;
    wire          evt_valid;
    wire  [63:0]  evt_data;
    wire          axi_awready;
    wire          axi_wready;
    wire          axi_bvalid;
    wire  [1:0]   axi_bresp;
    wire          axi_arready;
    wire          axi_rvalid;
    wire  [31:0]  axi_rdata;
    wire  [1:0]   axi_rresp;

    positano_avg u_dut (
        .clk_core          (clk_core),
        .clk_smp           (clk_smp),
        .clk_cfg           (clk_cfg),
        .scan_clk          (scan_clk),
        .rst_core_n        (rst_core_n),
        .rst_smp_n         (rst_smp_n),
        .rst_cfg_n         (rst_cfg_n),
        .adc_valid         (1'b0),
        .adc_data          (64'd0),
        .enc_valid         (1'b0),
        .enc_index         (1'b0),
        .enc_time          (32'd0),
        .dram_rd_req_valid (dram_rd_req_valid),
        .dram_rd_req_ready (1'b0),
        .dram_rd_req_addr  (dram_rd_req_addr),
        .dram_rd_ret_valid (1'b0),
        .dram_rd_ret_ready (dram_rd_ret_ready),
        .dram_rd_ret_data  (256'd0),
        .dram_wr_req_valid (dram_wr_req_valid),
        .dram_wr_req_ready (1'b0),
        .dram_wr_req_addr  (dram_wr_req_addr),
        .dram_wr_dat_valid (dram_wr_dat_valid),
        .dram_wr_dat_ready (1'b0),
        .dram_wr_dat_data  (dram_wr_dat_data),
        .evt_valid         (evt_valid),
        .evt_ready         (1'b0),
        .evt_data          (evt_data),
        .axi_awvalid       (1'b0),
        .axi_awready       (axi_awready),
        .axi_awaddr        (12'd0),
        .axi_wvalid        (1'b0),
        .axi_wready        (axi_wready),
        .axi_wdata         (32'd0),
        .axi_wstrb         (4'd0),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (1'b0),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (1'b0),
        .axi_arready       (axi_arready),
        .axi_araddr        (12'd0),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (1'b0),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Output clocks of the two controllers, and leaf clock pins where the netlist gives them,
    // taken from the design by the generated include
    wire occ_core_clock;
    wire occ_smp_clock;
    `include "occ_clocks.svh"

`ifdef LEAF_CLOCKS
    localparam int LEAVES = `LEAF_CLOCKS;
`else
    localparam int LEAVES = 0;
`endif
    localparam int POINTS = CONTROLLERS + LEAVES;

    string   names [CONTROLLERS] = '{"u_occ_core", "u_occ_smp"};
    realtime func_half [CONTROLLERS] = '{CORE_PERIOD / 2, SMP_PERIOD / 2};

    // Observed clock points: the controller outputs first, then the leaves
    string point_names [POINTS];
    int    point_source [POINTS];
    bit    point_gated [POINTS];

    initial begin
        foreach (names[controller]) begin
            point_names[controller] = {names[controller], " output"};
            point_source[controller] = controller;
            point_gated[controller] = 1'b0;
        end
`ifdef LEAF_CLOCKS
        foreach (leaf_names[leaf]) begin
            point_names[CONTROLLERS + leaf] = {"leaf ", leaf_names[leaf], "/CLK"};
            point_source[CONTROLLERS + leaf] = leaf_controller[leaf];
            point_gated[CONTROLLERS + leaf] = leaf_gated[leaf];
        end
`endif
    end

    // Edge times, written just before each clock rises so that the monitors below see them
    realtime func_rise [CONTROLLERS];
    realtime scan_rise;
    realtime smp_stretch;

    // Clocks: clk_cfg rises on every second clk_core rising edge, clk_smp is moved by a random stretch
    initial begin
        #($urandom_range(0, 9411) * 1ps);
        forever begin
            func_rise[CORE] = $realtime;
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(CORE_PERIOD / 2);
            clk_core = 1'b0;
            #(CORE_PERIOD / 2);
        end
    end

    initial begin
        #($urandom_range(0, 9999) * 1ps);
        forever begin
            func_rise[SMP] = $realtime;
            clk_smp = 1'b1;
            #(SMP_PERIOD / 2);
            clk_smp = 1'b0;
            #(SMP_PERIOD / 2 + smp_stretch);
            smp_stretch = 0;
        end
    end

    // Delay and width bounds of an observed edge
    // A zero-delay netlist passes every edge at the time of its source edge and keeps the widths exactly.
    // With annotated delays an edge may follow its source edge by up to clock_latency, and the tree may
    // stretch or shrink a pulse by up to width_tolerance.
    realtime latency_limit = 0ns;
    realtime width_tolerance = 0.01ns;

    // Pulse counts of the current sequence
    bit      counting;
    bit      in_cfg_pulse;
    int      shift_pulses [POINTS];
    int      shift_extra [POINTS];
    int      capture_pulses [POINTS];
    int      stray_pulses [POINTS];
    int      width_faults [POINTS];
    int      unknown_edges [POINTS];
    int      gate_pulses [POINTS];
    int      unknown_enables [POINTS];
    logic    gate_open [POINTS];
    bit      rise_known [POINTS];
    realtime first_capture [POINTS];
    realtime last_capture [POINTS];
    realtime rise_time [POINTS];
    bit      rise_in_capture [POINTS];

    // Latency and width ranges over the whole run, functional [0] and shift [1]
    realtime latency_min [POINTS][2];
    realtime latency_max [POINTS][2];
    realtime width_min [POINTS][2];
    realtime width_max [POINTS][2];
    int      latencies [POINTS][2];
    int      widths [POINTS][2];

    task automatic note_latency(int point, int kind, realtime latency);
        if (latencies[point][kind] == 0 || latency < latency_min[point][kind]) latency_min[point][kind] = latency;
        if (latencies[point][kind] == 0 || latency > latency_max[point][kind]) latency_max[point][kind] = latency;
        latencies[point][kind]++;
    endtask

    task automatic note_width(int point, int kind, realtime width);
        if (widths[point][kind] == 0 || width < width_min[point][kind]) width_min[point][kind] = width;
        if (widths[point][kind] == 0 || width > width_max[point][kind]) width_max[point][kind] = width;
        widths[point][kind]++;
    endtask

    // Classify each rising edge at an observed point by the source edge before it
    // A pulse behind a root gate whose enable is unknown (scan data from unloaded or X flops) is
    // counted apart, since the testbench cannot tell whether it should pass.
    task automatic note_rise(int point, logic level);
        int source;
        if (!counting) return;
        source = point_source[point];
        rise_time[point] = $realtime;
        rise_in_capture[point] = 1'b0;
        rise_known[point] = 1'b1;
        if (gate_open[point] === 1'bx) begin
            unknown_enables[point]++;
            rise_known[point] = 1'b0;
        end else if (gate_open[point] === 1'b0) begin
            stray_pulses[point]++;
            $display("capture: %s pulse at %0t through a closed root gate", point_names[point], $realtime);
        end else if (level !== 1'b1) begin
            unknown_edges[point]++;
            $display("capture: %s went to %b at %0t", point_names[point], level, $realtime);
        end else if (scan_en === 1'b1) begin
            if ($realtime - scan_rise <= latency_limit) begin
                shift_pulses[point]++;
                note_latency(point, 1, $realtime - scan_rise);
            end else begin
                shift_extra[point]++;
                $display("capture: %s pulse at %0t with scan_en high and no scan_clk edge", point_names[point], $realtime);
            end
        end else if (!in_cfg_pulse && $realtime - func_rise[source] <= latency_limit) begin
            if (capture_pulses[point] == 0) first_capture[point] = $realtime;
            last_capture[point] = $realtime;
            capture_pulses[point]++;
            rise_in_capture[point] = 1'b1;
            note_latency(point, 0, $realtime - func_rise[source]);
        end else begin
            stray_pulses[point]++;
            $display("capture: %s pulse at %0t with scan_en low that is no functional edge", point_names[point], $realtime);
        end
    endtask

    // Catch pulses narrower or wider than their clock's high phase
    task automatic note_fall(int point);
        realtime expected;
        realtime width;
        if (!counting || !rise_known[point]) return;
        expected = rise_in_capture[point] ? func_half[point_source[point]] : SCAN_PERIOD / 2;
        width = $realtime - rise_time[point];
        note_width(point, rise_in_capture[point] ? 0 : 1, width);
        if (width < expected - width_tolerance || width > expected + width_tolerance) begin
            width_faults[point]++;
            $display("capture: %s pulse of %0.3f ns at %0t, expected %0.3f ns", point_names[point],
                     width / 1ns, $realtime, expected / 1ns);
        end
    endtask

    always @(posedge occ_core_clock) note_rise(CORE, occ_core_clock);
    always @(posedge occ_smp_clock) note_rise(SMP, occ_smp_clock);
    always @(negedge occ_core_clock) note_fall(CORE);
    always @(negedge occ_smp_clock) note_fall(SMP);

    // Latch each root gate's enable at its clock edge, and count the functional pulses it lets through
    initial foreach (gate_open[point]) gate_open[point] = 1'b1;

    for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
        always @(posedge leaf_gate_clock[leaf]) begin
            gate_open[CONTROLLERS + leaf] = leaf_gate_enable[leaf];
            if (counting && scan_en === 1'b0 && !in_cfg_pulse && leaf_gate_enable[leaf] === 1'b1) begin
                gate_pulses[CONTROLLERS + leaf]++;
            end
        end
        always @(posedge leaf_clock[leaf]) note_rise(CONTROLLERS + leaf, leaf_clock[leaf]);
        always @(negedge leaf_clock[leaf]) note_fall(CONTROLLERS + leaf);
    end

    // One scan_clk pulse, with the next scan data put on the falling edge as a tester does
    // Data that changed on the rising edge would race that edge through the inserted clock delay.
    task automatic scan_pulse(logic [15:0] data);
        scan_rise = $realtime;
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2);
        scan_clk = 1'b0;
        scan_in = data;
        #(SCAN_PERIOD / 2);
    endtask

    // A random wait of at least the given time, at picosecond resolution
    task automatic wait_at_least(realtime minimum, int spread_ps);
        #(minimum + $urandom_range(0, spread_ps) * 1ps);
    endtask

    int sequences = 50;
    int load_cycles = 0;
    int seed;
    real bound_ns;

    initial begin
        int shift_cycles;
        int total_capture [POINTS];
        int total_shift [POINTS];
        int total_unknown [POINTS];
        int total_wrong;
        int bad_sequences;
        int order_faults;
        int error_count;
        int leaf_faults;
        realtime cfg_time;
        realtime fall_time;
        realtime latest_pulse;
        realtime core_phase_min;
        realtime core_phase_max;
        realtime smp_phase_min;
        realtime smp_phase_max;
        realtime smp_phase;
        realtime core_phase;

        $timeformat(-9, 3, " ns", 0);
        void'($value$plusargs("sequences=%d", sequences));
        void'($value$plusargs("load_chains=%d", load_cycles));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if ($value$plusargs("clock_latency=%f", bound_ns)) latency_limit = bound_ns * 1ns;
        if ($value$plusargs("width_tolerance=%f", bound_ns)) width_tolerance = bound_ns * 1ns;
        $display("capture: %0d capture sequences, seed %0d, %0d leaf clock pins, edges within %0.3f ns of their source, widths within %0.3f ns",
                 sequences, seed, LEAVES, latency_limit / 1ns, width_tolerance / 1ns);

        // Reset every domain in test mode, where the resets follow their pins
        #400ns;
        rst_core_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_cfg_n = 1'b1;
        #200ns;

`ifdef FILL_MACROS
        fill_macros();
`endif

        // Fill the chains once, so that the root gate enables come from shifted data rather than X
        if (load_cycles > 0) begin
            $display("capture: loading the chains with %0d shift cycles", load_cycles);
            repeat (load_cycles) begin
                scan_pulse(16'($urandom));
            end
            #100ns;
        end
        counting = 1'b1;
        $display("capture: counting from %0t", $realtime);

        bad_sequences = 0;
        order_faults = 0;
        total_wrong = 0;
        core_phase_min = CORE_PERIOD;
        core_phase_max = 0;
        smp_phase_min = 2 * SMP_PERIOD;
        smp_phase_max = 0;
        for (int run = 0; run < sequences; run++) begin
            foreach (shift_pulses[point]) begin
                shift_pulses[point] = 0;
                shift_extra[point] = 0;
                capture_pulses[point] = 0;
                stray_pulses[point] = 0;
                width_faults[point] = 0;
                unknown_edges[point] = 0;
                gate_pulses[point] = 0;
                unknown_enables[point] = 0;
            end
            smp_stretch = $urandom_range(0, 9999) * 1ps;

            // Shift
            shift_cycles = $urandom_range(4, 16);
            repeat (shift_cycles) begin
                scan_pulse(16'($urandom));
            end

            // End of shift: scan_clk low for 100 ns before scan_en falls
            wait_at_least(100ns, 40000);
            scan_en = 1'b0;
            fall_time = $realtime;
            core_phase = $realtime - func_rise[CORE];
            smp_phase = $realtime - func_rise[SMP];

            // At-speed pulses, then the cfg capture pulse
            wait_at_least(400ns, 100000);
            in_cfg_pulse = 1'b1;
            cfg_time = $realtime;
            scan_pulse(scan_in);
            in_cfg_pulse = 1'b0;

            // Back to shift: 100 ns either side of scan_en rising
            wait_at_least(100ns - SCAN_PERIOD / 2, 40000);
            scan_en = 1'b1;
            wait_at_least(100ns, 40000);

            // Check this sequence
            // A gated leaf passes a functional pulse only while its root gate is enabled, and that enable
            // comes from shifted data, so it must take exactly the pulses that its gate let through.
            core_phase_min = (core_phase < core_phase_min) ? core_phase : core_phase_min;
            core_phase_max = (core_phase > core_phase_max) ? core_phase : core_phase_max;
            smp_phase_min = (smp_phase < smp_phase_min) ? smp_phase : smp_phase_min;
            smp_phase_max = (smp_phase > smp_phase_max) ? smp_phase : smp_phase_max;
            error_count = 0;
            leaf_faults = 0;
            foreach (capture_pulses[point]) begin
                total_capture[point] += capture_pulses[point];
                total_shift[point] += shift_pulses[point];
                total_wrong += shift_extra[point] + stray_pulses[point] + width_faults[point] + unknown_edges[point];
                total_unknown[point] += unknown_enables[point];
                if ((point_gated[point] ? capture_pulses[point] != gate_pulses[point] || gate_pulses[point] > PULSES
                                        : capture_pulses[point] != PULSES)
                        || shift_extra[point] != 0 || stray_pulses[point] != 0
                        || width_faults[point] != 0 || unknown_edges[point] != 0
                        || shift_pulses[point] != shift_cycles) begin
                    error_count++;
                    if (point >= CONTROLLERS) leaf_faults++;
                end
            end
            if (capture_pulses[SMP] > 0 && last_capture[SMP] - fall_time > latest_pulse) begin
                latest_pulse = last_capture[SMP] - fall_time;
            end
            if (capture_pulses[CORE] > 0 && capture_pulses[SMP] > 0
                    && !(last_capture[CORE] < first_capture[SMP] && last_capture[SMP] < cfg_time)) begin
                order_faults++;
                error_count++;
            end
            $display("capture: sequence %0d: %0d shift cycles, scan_en fall at %0.3f ns into clk_core and %0.3f ns into clk_smp, pulses core %0d smp %0d, shift pulses %0d %0d, wrong %0d %0d, leaves wrong %0d%s",
                     run, shift_cycles, core_phase / 1ns, smp_phase / 1ns,
                     capture_pulses[CORE], capture_pulses[SMP], shift_pulses[CORE], shift_pulses[SMP],
                     shift_extra[CORE] + stray_pulses[CORE] + width_faults[CORE] + unknown_edges[CORE],
                     shift_extra[SMP] + stray_pulses[SMP] + width_faults[SMP] + unknown_edges[SMP],
                     leaf_faults, error_count ? "  FAILED" : "");
            if (error_count) bad_sequences++;
        end

        // Report each observed point
        foreach (point_names[point]) begin
            $display("capture: %s: %0d functional pulses, latency %0.3f to %0.3f ns, width %0.3f to %0.3f ns; %0d shift pulses, latency %0.3f to %0.3f ns, width %0.3f to %0.3f ns; %0d pulses with an unknown gate enable",
                     point_names[point], total_capture[point],
                     latency_min[point][0] / 1ns, latency_max[point][0] / 1ns, width_min[point][0] / 1ns, width_max[point][0] / 1ns,
                     total_shift[point],
                     latency_min[point][1] / 1ns, latency_max[point][1] / 1ns, width_min[point][1] / 1ns, width_max[point][1] / 1ns,
                     total_unknown[point]);
        end
        $display("capture: scan_en fell %0.3f to %0.3f ns after a clk_core edge and %0.3f to %0.3f ns after a clk_smp edge",
                 core_phase_min / 1ns, core_phase_max / 1ns, smp_phase_min / 1ns, smp_phase_max / 1ns);
        $display("capture: last u_occ_smp pulse at most %0.3f ns after scan_en fell, against the 400 ns wait", latest_pulse / 1ns);
        if (bad_sequences == 0 && sequences > 0) begin
            $display("capture: PASS: %0d sequences, u_occ_core %0d and u_occ_smp %0d functional pulses (exactly %0d each per capture), 0 in shift, %0d and %0d scan pulses passed in shift, %0d leaf clock pins whole, order core, smp, cfg in every sequence",
                     sequences, total_capture[CORE], total_capture[SMP], PULSES, total_shift[CORE], total_shift[SMP], LEAVES);
        end else begin
            $error("capture: FAIL: %0d of %0d sequences wrong, u_occ_core %0d and u_occ_smp %0d functional pulses (expected %0d each), %0d wrong pulses, %0d order faults",
                   bad_sequences, sequences, total_capture[CORE], total_capture[SMP], PULSES * sequences, total_wrong, order_faults);
        end
        $finish;
    end

endmodule
