// Averager run control test

module averager_tb;

    localparam real CORE_HALF_NS = 9.4117 / 2.0;
    localparam real SMP_HALF_NS = 5.0;
    localparam int TIMEOUT_CYCLES = 100;
    localparam int LINES = 2048;
    localparam int READ_LATENCY = 24;
    localparam int RUNS = 64;
    localparam logic [7:0] DRAM_BASE = 8'h30;
    localparam int RUNS_OF_GRID_TEST = 7;
    // Line period at G = 0 in 1/256 samples for edges at 90% of the full rate
    localparam longint PERIOD_AT_90_PERCENT = 268;
    localparam logic [1:0] OKAY = 2'b00;

    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_GRID = 12'h00C;
    localparam logic [11:0] REG_IDLE_TIMEOUT = 12'h010;
    localparam logic [11:0] REG_CORR_SHIFT = 12'h014;
    localparam logic [11:0] REG_DRAM_BASE = 12'h018;
    localparam logic [11:0] REG_BASE_SHIFT = 12'h01C;
    localparam logic [11:0] REG_THRESH = 12'h020;
    localparam logic [11:0] REG_COUNT_CLEAR = 12'h030;
    localparam logic [11:0] REG_STICKY = 12'h034;
    localparam logic [11:0] REG_WEIGHT = 12'h040;
    localparam logic [11:0] REG_COUNTER = 12'h080;
    localparam logic [11:0] REG_SMP_OVERFLOW_COUNT = 12'h080;
    localparam logic [11:0] REG_MISSING_COUNT = 12'h088;
    localparam logic [11:0] REG_INDEX_ERROR_COUNT = 12'h090;
    localparam logic [11:0] REG_GAP_COUNT = 12'h094;
    localparam logic [11:0] REG_BIN_COUNT = 12'h098;
    localparam logic [11:0] REG_EVT_DROP_COUNT = 12'h08C;
    localparam logic [11:0] REG_LINE_TABLE = 12'h800;
    localparam int COUNTERS = 7;
    localparam string COUNTER_NAMES [COUNTERS] = '{"SMP_OVERFLOW_COUNT", "WR_DROP_COUNT", "MISSING_COUNT",
                                                   "EVT_DROP_COUNT", "INDEX_ERROR_COUNT", "GAP_COUNT", "BIN_COUNT"};

    logic         clk_core;
    logic         clk_cfg;
    logic         clk_smp;
    logic         rst_core_n;
    logic         rst_smp_n;
    logic         rst_cfg_n;

    logic         adc_valid;
    logic [63:0]  adc_data;
    logic         enc_valid;
    logic         enc_index;
    logic [31:0]  enc_time;

    logic         dram_rd_req_valid;
    logic [31:0]  dram_rd_req_addr;
    logic         dram_rd_ret_valid;
    logic         dram_rd_ret_ready;
    logic [255:0] dram_rd_ret_data;
    logic         dram_wr_req_valid;
    logic [31:0]  dram_wr_req_addr;
    logic         dram_wr_dat_valid;
    logic         wr_dat_ready;
    logic [63:0]  dram_wr_dat_data;
    logic         evt_valid;
    logic         evt_ready;
    logic [63:0]  evt_data;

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
    logic [15:0]  scan_out;

    string        test;
    int           seed;
    int           errors;
    longint       core_cycle;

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

    // Sample clock, asynchronous to the others
    initial begin
        clk_smp = 1'b0;
        #1.37;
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
        .adc_valid         (adc_valid),
        .adc_data          (adc_data),
        .enc_valid         (enc_valid),
        .enc_index         (enc_index),
        .enc_time          (enc_time),
        .dram_rd_req_valid (dram_rd_req_valid),
        .dram_rd_req_ready (1'b1),
        .dram_rd_req_addr  (dram_rd_req_addr),
        .dram_rd_ret_valid (dram_rd_ret_valid),
        .dram_rd_ret_ready (dram_rd_ret_ready),
        .dram_rd_ret_data  (dram_rd_ret_data),
        .dram_wr_req_valid (dram_wr_req_valid),
        .dram_wr_req_ready (1'b1),
        .dram_wr_req_addr  (dram_wr_req_addr),
        .dram_wr_dat_valid (dram_wr_dat_valid),
        .dram_wr_dat_ready (wr_dat_ready),
        .dram_wr_dat_data  (dram_wr_dat_data),
        .evt_valid         (evt_valid),
        .evt_ready         (evt_ready),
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

    // Print the first 20 errors only, since a lost line makes every later bin wrong
    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $error("averager_tb: %0.1f ns: %s", $realtime, message);
        end
    endfunction

    always @(posedge clk_core) begin
        core_cycle++;
    end

    // Hash for sample data
    function automatic logic [63:0] mix(logic [63:0] value);
        logic [63:0] x;
        x = value + 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    // Samples of each sample-domain epoch, numbered by the ADC receiver's count
    int           epoch;
    logic [63:0]  samples [longint];
    realtime      sample_times [longint];
    int           samples_sent [4];
    bit           adc_on;
    int unsigned  adc_limit;
    int unsigned  smp_count;
    int           smp_since_release;
    logic [15:0]  sample_base;
    logic [15:0]  sample_span;

    function automatic logic [63:0] sample_value(int which, int unsigned s);
        logic [63:0] h;
        logic [63:0] value;
        h = mix({32'(which), 32'(s)} ^ 64'(seed));
        for (int c = 0; c < 4; c++) begin
            value[16*c +: 16] = sample_base + 16'(h[16*c +: 16] % sample_span);
        end
        return value;
    endfunction

    function automatic logic [63:0] stored_sample(int which, int s);
        longint key;
        key = (longint'(which) << 32) | longint'(s);
        return (s >= 0 && samples.exists(key)) ? samples[key] : 'x;
    endfunction

    // ADC receiver: its count restarts with rst_smp_n, and no sample is sent in the first cycles after the reset
    always @(posedge clk_smp) begin
        if (!rst_smp_n) begin
            smp_count = 0;
            smp_since_release = 0;
            adc_valid <= 1'b0;
            adc_data <= '0;
        end else begin
            smp_since_release++;
            if (adc_on && smp_since_release > 3 && smp_count < adc_limit) begin
                logic [63:0] value;
                value = sample_value(epoch, smp_count);
                samples[(longint'(epoch) << 32) | longint'(smp_count)] = value;
                sample_times[(longint'(epoch) << 32) | longint'(smp_count)] = $realtime;
                samples_sent[epoch]++;
                adc_valid <= 1'b1;
                adc_data <= value;
                smp_count++;
            end else begin
                adc_valid <= 1'b0;
                adc_data <= mix(64'(core_cycle));
            end
        end
    end

    // Encoder: one edge per line, each sent edge_lag samples after the sample that its time names
    int           edge_lag;
    int           index_lead;
    bit           spindle_on;
    int           enc_line;
    longint       next_time;
    longint       line_period;
    longint       index_period;
    logic [31:0]  edge_times [$];
    // Line count of each edge as the block keeps it from power-on, which names the edge's correction
    int           counted_line;
    int           edge_lines [$];
    int           index_edges [$];
    longint       index_cycles [$];
    int           hold_index;
    int           stall_edge;
    longint       stall_time;
    int           stop_edge;

    // Draw from a hash of a running count, so that every test sees the same stimulus for a seed
    longint       draws;

    function automatic int unsigned draw(int unsigned low, int unsigned high);
        draws++;
        return low + 32'(mix(64'(draws) ^ {32'(seed), 32'h6A09_E667}) % 64'(high - low + 1));
    endfunction

    // Jitter of each line period in 1/256 samples, from a hash of the edge number, so that it leaves the draws alone
    longint       period_jitter;

    function automatic longint line_jitter(int edge_number);
        return longint'(mix(64'(edge_number) ^ {32'(seed), 32'h3C6E_F372}) % 64'(2 * period_jitter + 1)) - period_jitter;
    endfunction

    // Timed lag: an edge is driven at the first core edge at least edge_delay after the sample floor(T)
    // reached adc_*, with edge_delay drawn for each edge between delay_low_ns and delay_high_ns
    bit           timed_lag;
    real          delay_low_ns;
    real          delay_high_ns;
    real          edge_delay;
    int           pause_edge;
    longint       pause_length;

    function automatic bit edge_due();
        longint s;
        s = next_time >> 8;
        if (!timed_lag) begin
            return longint'(smp_count) > s + ((enc_line == 0 && index_lead > 0) ? -index_lead : edge_lag);
        end
        if (longint'(smp_count) <= s) begin
            return 0;
        end
        return $realtime >= sample_times[(longint'(epoch) << 32) | s] + edge_delay;
    endfunction

    always @(posedge clk_core) begin
        if (spindle_on && edge_due()) begin
            enc_valid <= 1'b1;
            enc_index <= (enc_line == 0);
            enc_time <= 32'(next_time);
            if (enc_line == 0) begin
                index_edges.push_back(edge_times.size());
                index_cycles.push_back(core_cycle);
            end
            edge_times.push_back(32'(next_time));
            counted_line = (enc_line == 0) ? 0 : (counted_line + 1) % LINES;
            edge_lines.push_back(counted_line);

            // Take a new line period from the index edge on, for a run at another grid
            if (enc_line == 0 && index_period != 0) begin
                line_period = index_period;
            end
            enc_line = (enc_line + 1) % LINES;
            next_time += (edge_times.size() == pause_edge) ? pause_length : line_period;
            if (period_jitter != 0) begin
                next_time += line_jitter(edge_times.size());
            end
            edge_delay = delay_low_ns + (delay_high_ns - delay_low_ns) * real'(draw(0, 1000)) / 1000.0;

            // Hold the spindle before the given edge, or stop it there
            if (edge_times.size() == stall_edge) begin
                next_time += stall_time;
            end
            if (edge_times.size() == stop_edge) begin
                spindle_on = 0;
            end

            // Stop the receiver after the samples that make the held index edge due
            if (enc_line == LINES - 7 && index_edges.size() == hold_index) begin
                adc_limit = 32'(((next_time + longint'(LINES - enc_line) * line_period) >> 8) + edge_lag + 1);
            end
        end else begin
            enc_valid <= 1'b0;
            enc_index <= 1'b0;
            enc_time <= 32'(mix(64'(core_cycle)));
        end
    end

    // Catmull-Rom interpolation of four samples at phase mu, in the specification's integer form
    function automatic logic [15:0] interpolate(logic [15:0] x [4], logic [11:0] mu);
        longint m;
        longint m2;
        longint m3;
        longint k [4];
        longint acc;
        longint y;
        m = longint'(mu);
        m2 = (m * m) >>> 12;
        m3 = (m2 * m) >>> 12;
        k[0] = -m3 + 2 * m2 - m;
        k[1] = 3 * m3 - 5 * m2 + 8192;
        k[2] = -3 * m3 + 4 * m2 + m;
        k[3] = m3 - m2;
        acc = 0;
        for (int j = 0; j < 4; j++) begin
            acc += k[j] * longint'(x[j]);
        end
        y = (acc + 4096) >>> 13;
        if (y < 0) begin
            y = 0;
        end else if (y > 65535) begin
            y = 65535;
        end
        return 16'(y);
    endfunction

    // Runs whose bins the DRAM writes are checked against
    typedef struct {
        int first_edge;
        int grid;
        int sample_epoch;
        logic [7:0] base;
    } run_t;

    run_t         runs [$];
    logic [7:0]   start_base;
    int           write_run;
    int           next_write_run;
    int           read_run;

    // Line corrections that the bench wrote, for the bins it checks; CORR_SHIFT stays 0 where they are used
    logic signed [7:0] line_corrections [LINES];

    // Expected bin b of revolution r: line and phase from the edge times, taps from the samples
    function automatic bit expected_bin(run_t run, int r, int b, output logic [63:0] value);
        int edge_number;
        logic [31:0] tc;
        logic [31:0] period;
        logic [43:0] step;
        logic [43:0] t;
        logic [23:0] i;
        logic [15:0] x [4];
        logic [63:0] tap;
        edge_number = run.first_edge + r * LINES + (b >> run.grid);
        if (edge_number < 1 || edge_number >= edge_times.size()) begin
            return 0;
        end
        tc = edge_times[edge_number] + 32'(line_corrections[edge_lines[edge_number]]);
        period = tc - (edge_times[edge_number - 1] + 32'(line_corrections[edge_lines[edge_number - 1]]));
        if (period > 32'h00FF_FFFF) begin
            period = 32'h00FF_FFFF;
        end
        step = ({12'd0, period} << 12) >> run.grid;
        t = {tc, 12'd0} + 44'(b & ((1 << run.grid) - 1)) * step;
        i = t[43:20];
        for (int c = 0; c < 4; c++) begin
            for (int j = 0; j < 4; j++) begin
                tap = stored_sample(run.sample_epoch, int'(i) - 1 + j);
                if ($isunknown(tap)) begin
                    return 0;
                end
                x[j] = tap[16*c +: 16];
            end
            value[16*c +: 16] = interpolate(x, t[19:8]);
        end
        return 1;
    endfunction

    // DRAM write port: bursts in request order, each beat checked against its run's expected bin
    typedef struct {
        logic [31:0] address;
        int          run;
    } burst_t;

    burst_t       bursts [$];
    logic [63:0]  written [longint];
    int           wrong_bins;

    // Key of bin p of a run, from a write address of one of its first four revolutions
    function automatic longint run_bin_key(int run, logic [31:0] address);
        longint p;
        p = (longint'(address[23:22]) << (11 + runs[run].grid)) + longint'(address[21:3]);
        return (longint'(run) << 32) | p;
    endfunction
    int           beat_number;
    longint       beats_taken;
    longint       bursts_done;
    int           bins_checked [RUNS];
    int           zero_beats [RUNS];
    int           checked_by_rev [RUNS][8];
    int           zero_by_rev [RUNS][8];
    int           last_rev [RUNS];
    bit           data_by_p [longint];
    logic [63:0]  beat_values [longint];
    longint       first_bin_cycles [longint];
    longint       last_zero_p [RUNS];
    longint       last_zero_cycle [RUNS];
    int           write_requests [RUNS];
    int           read_requests [RUNS];
    int           wrong_base_writes;
    int           wrong_base_reads;
    int           unowned_requests;
    logic [63:0]  dram [logic [31:0]];

    // Data port ready, high on half of the cycles at random while stalled
    bit           wr_stall;

    always @(posedge clk_core) begin
        logic [63:0] ready_draw;
        ready_draw = mix(64'(core_cycle) ^ (64'(seed) << 40));
        wr_dat_ready <= !wr_stall || ready_draw[0];
    end

    // Check a request's base against the base of the run that it belongs to
    function automatic void check_base(string port, int run, logic [31:0] address);
        if (run < 0) begin
            unowned_requests++;
        end else if (address[31:24] != runs[run].base) begin
            if (port == "write") wrong_base_writes++;
            else wrong_base_reads++;

            // Print the first few and count the rest
            if (wrong_base_writes + wrong_base_reads <= 10) begin
                fail($sformatf("%s request of run %0d at %h, outside its base %h00_0000", port, run, address, runs[run].base));
            end else begin
                errors++;
            end
        end
    endfunction

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (dram_wr_req_valid) begin
                // A run that follows another without a pause owns the requests from its first burst on
                if (next_write_run >= 0 && dram_wr_req_addr[23:0] == 24'd0) begin
                    write_run = next_write_run;
                    next_write_run = -1;
                end
                check_base("write", write_run, dram_wr_req_addr);
                if (write_run >= 0 && write_run < RUNS) begin
                    write_requests[write_run]++;
                end
                bursts.push_back('{address: dram_wr_req_addr, run: write_run});
            end
            if (dram_wr_dat_valid && wr_dat_ready) begin
                if (bursts.size() == 0) begin
                    fail("write beat with no accepted request");
                end else begin
                    logic [31:0] address;
                    logic [63:0] value;
                    int run;
                    address = bursts[0].address + 32'(8 * beat_number);
                    run = bursts[0].run;
                    dram[address] = dram_wr_dat_data;
                    if (run >= 0 && run < RUNS && address[31:24] == runs[run].base) begin
                        written[run_bin_key(run, address)] = dram_wr_dat_data;
                    end
                    if (run >= 0 && run < RUNS && address[31:24] == runs[run].base) begin
                        int rev;
                        longint key;

                        // Follow the revolution past the four regions, since bins are written in p order
                        rev = (last_rev[run] & ~3) | int'(address[23:22]);
                        if (rev < last_rev[run]) begin
                            rev += 4;
                        end
                        last_rev[run] = rev;
                        key = (longint'(run) << 40) | (longint'(rev) * longint'(LINES << runs[run].grid) + longint'(address[21:3]));
                        data_by_p[key] = (dram_wr_dat_data != 64'd0);
                        beat_values[key] = dram_wr_dat_data;
                        if (address[21:3] == 19'd0) begin
                            first_bin_cycles[key] = core_cycle;
                        end
                        if (dram_wr_dat_data == 64'd0) begin
                            zero_beats[run]++;
                            zero_by_rev[run][rev % 8]++;
                            last_zero_p[run] = longint'(rev) * longint'(LINES << runs[run].grid) + longint'(address[21:3]);
                            last_zero_cycle[run] = core_cycle;
                        end else if (expected_bin(runs[run], rev, int'(address[21:3]), value)) begin
                            bins_checked[run]++;
                            checked_by_rev[run][rev % 8]++;
                            if (dram_wr_dat_data !== value) begin
                                // Report the first few wrong bins only, and count the rest as errors
                                wrong_bins++;
                                if (wrong_bins <= 10) begin
                                    fail($sformatf("run %0d, revolution %0d, bin %0d written as %h, expected %h",
                                                   run, rev, address[21:3], dram_wr_dat_data, value));
                                end else begin
                                    errors++;
                                end
                            end
                        end else begin
                            fail($sformatf("run %0d: bin %0d written before its samples were sent", run, address[21:3]));
                        end
                    end
                    beats_taken++;
                    beat_number++;
                    if (beat_number == 16) begin
                        beat_number = 0;
                        bursts_done++;
                        void'(bursts.pop_front());
                    end
                end
            end
        end else begin
            bursts.delete();
            beat_number = 0;
        end
    end

    // DRAM read port: requests in order, two beats each after a fixed latency, with the written data
    logic [31:0]  reads [$];
    longint       read_due [$];
    bit           second_beat;
    int           read_latency_max;
    longint       read_number;

    // Draw a return latency of 1 to read_latency_max cycles. Near an index edge, returns are gathered into
    // the cycles just after it, so that the beats queue up at the edge and the staging is full there. The
    // gathering point moves by a cycle from one index edge to the next, to meet the staging in either phase.
    bit           returns_at_index;

    function automatic longint read_latency();
        logic [63:0] latency_draw;
        longint index_time;
        longint to_index;
        latency_draw = mix(64'(read_number) ^ (64'(seed) << 32));
        index_time = next_time + longint'((LINES - enc_line) % LINES) * line_period;
        to_index = ((index_time >> 8) + longint'(edge_lag) - longint'(smp_count)) * 10000 / 9412;
        if (returns_at_index && spindle_on && to_index >= 0 && to_index + 15 < longint'(read_latency_max)) begin
            return to_index + 4 + longint'(index_edges.size() % 4);
        end
        return 1 + longint'(latency_draw % 64'(read_latency_max));
    endfunction

    // A run's reads begin late in its revolution 0, long after the last read of the run before it
    always @(posedge clk_core) begin
        if (read_run + 1 < runs.size() && edge_times.size() > runs[read_run + 1].first_edge + LINES / 2) begin
            read_run++;
        end
    end

    function automatic logic [255:0] return_beat(logic [31:0] address);
        logic [255:0] beat;
        for (int j = 0; j < 4; j++) begin
            logic [31:0] bin_address;
            bin_address = address + 32'(8 * j);
            beat[64*j +: 64] = dram.exists(bin_address) ? dram[bin_address] : 64'd0;
        end
        return beat;
    endfunction

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            reads.delete();
            read_due.delete();
            second_beat = 0;
            dram_rd_ret_valid <= 1'b0;
            dram_rd_ret_data <= '0;
        end else begin
            logic taken;
            taken = dram_rd_ret_valid && dram_rd_ret_ready;
            if (dram_rd_req_valid) begin
                check_base("read", read_run, dram_rd_req_addr);
                if (read_run >= 0 && read_run < RUNS) begin
                    read_requests[read_run]++;
                end
                reads.push_back(dram_rd_req_addr);
                if (read_latency_max > 0) begin
                    read_due.push_back(core_cycle + read_latency());
                end else begin
                    read_due.push_back(core_cycle + READ_LATENCY);
                end
                read_number++;
            end
            if (taken) begin
                if (second_beat) begin
                    void'(reads.pop_front());
                    void'(read_due.pop_front());
                end
                second_beat = !second_beat;
            end
            if (!dram_rd_ret_valid || taken) begin
                if (reads.size() != 0 && read_due[0] <= core_cycle) begin
                    dram_rd_ret_valid <= 1'b1;
                    dram_rd_ret_data <= return_beat(reads[0] + (second_beat ? 32'd32 : 32'd0));
                end else begin
                    dram_rd_ret_valid <= 1'b0;
                end
            end
        end
    end

    // Event stream
    bit           host_ready;
    int           records_by_rev [int];
    longint       records;
    int           last_record;
    longint       record_bins [RUNS][$];
    logic [63:0]  record_words [RUNS][$];
    int           record_run;

    always @(posedge clk_core) begin
        evt_ready <= host_ready;
        if (rst_core_n && evt_valid && evt_ready) begin
            int rev;
            rev = int'(evt_data[30:19]);
            if (!records_by_rev.exists(rev)) begin
                records_by_rev[rev] = 0;
            end
            records_by_rev[rev]++;
            if (evt_data[34:31] == 4'd0) begin
                fail($sformatf("event record %h hits no channel", evt_data));
            end
            if (records != 0 && record_run == write_run && int'(evt_data[30:0]) <= last_record) begin
                fail($sformatf("event record of revolution %0d, bin %0d out of bin order", rev, evt_data[18:0]));
            end
            last_record = int'(evt_data[30:0]);
            record_run = write_run;
            records++;
            if (write_run >= 0 && write_run < RUNS) begin
                record_bins[write_run].push_back((longint'(evt_data[30:19]) << (11 + runs[write_run].grid)) + longint'(evt_data[18:0]));
                record_words[write_run].push_back(evt_data);
            end
        end
    end

    function automatic int records_of(int rev);
        return records_by_rev.exists(rev) ? records_by_rev[rev] : 0;
    endfunction

    // Register access with address and data together
    task automatic write_access(logic [11:0] address, logic [31:0] data, output logic [1:0] resp);
        int cycles;
        bit taken;
        axi_awaddr <= address;
        axi_wdata <= data;
        axi_wstrb <= 4'hF;
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
        taken = 0;
        resp = 2'bxx;
        for (cycles = 0; cycles < TIMEOUT_CYCLES; cycles++) begin
            @(posedge clk_cfg);
            if (axi_awvalid && axi_awready) begin
                taken = 1;
                axi_awvalid <= 1'b0;
                axi_wvalid <= 1'b0;
            end
            if (axi_bvalid && axi_bready) begin
                resp = axi_bresp;
                break;
            end
        end
        if (cycles >= TIMEOUT_CYCLES) begin
            fail($sformatf("write of %h to %h did not complete (address %0s)", data, address, taken ? "taken" : "waiting"));
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            @(posedge clk_cfg);
        end
    endtask

    task automatic read_access(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
        int cycles;
        axi_araddr <= address;
        axi_arvalid <= 1'b1;
        data = 'x;
        resp = 2'bxx;
        for (cycles = 0; cycles < TIMEOUT_CYCLES; cycles++) begin
            @(posedge clk_cfg);
            if (axi_arvalid && axi_arready) begin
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

    task automatic write_reg(logic [11:0] address, logic [31:0] data);
        logic [1:0] resp;
        write_access(address, data, resp);
        if (resp !== OKAY) begin
            fail($sformatf("write of %h to %h answered %b", data, address, resp));
        end
    endtask

    task automatic read_reg(logic [11:0] address, output logic [31:0] data);
        logic [1:0] resp;
        read_access(address, data, resp);
        if (resp !== OKAY) begin
            fail($sformatf("read of %h answered %b", address, resp));
        end
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // Wait until the encoder has sent the given number of edges
    task automatic wait_edges(int count);
        int waited;
        waited = 0;
        while (edge_times.size() < count && waited < 1_000_000) begin
            @(posedge clk_core);
            waited++;
        end
        if (edge_times.size() < count) begin
            fail($sformatf("encoder stalled at edge %0d of %0d", edge_times.size(), count));
        end
    endtask

    // Reset every domain together, as at power-on, and clear the line table
    task automatic power_on();
        rst_core_n = 1'b0;
        rst_smp_n = 1'b0;
        rst_cfg_n = 1'b0;
        repeat (40) @(posedge clk_cfg);
        rst_core_n = 1'b1;
        rst_smp_n = 1'b1;
        rst_cfg_n = 1'b1;
        repeat (8) @(posedge clk_cfg);
        for (int word = 0; word < 512; word++) begin
            write_reg(REG_LINE_TABLE + 12'(4 * word), 32'd0);
        end
        write_reg(REG_DRAM_BASE, {DRAM_BASE, 24'd0});
        $display("averager_tb: out of reset, line table cleared at %0.1f ns", $realtime);
    endtask

    // Arm the averager and start the spindle a few lines before an index edge
    task automatic start_run(int grid, longint period, int first_line);
        write_reg(REG_GRID, 32'(grid));
        write_reg(REG_CTRL, 32'd1);
        runs.push_back('{first_edge: edge_times.size() + (LINES - first_line) % LINES, grid: grid, sample_epoch: epoch, base: start_base});
        write_run = runs.size() - 1;
        line_period = period;
        enc_line = first_line;
        next_time = 256 * 6 + 93;
        adc_on = 1;
        spindle_on = 1;
        wait_edges(runs[write_run].first_edge + 1);
        $display("averager_tb: run %0d starts at G = %0d, line period %0.3f samples, index edge at %0.3f samples",
                 write_run, grid, real'(period) / 256.0, real'(edge_times[runs[write_run].first_edge]) / 256.0);
    endtask

    // Event drop counter: drops while the host takes nothing, then a clear with no drop in that cycle
    task automatic run_drop_clear();
        logic [31:0] value;
        logic [31:0] dropped;
        for (int c = 0; c < 4; c++) begin
            write_reg(REG_THRESH + 12'(4 * c), 32'd0);
        end
        host_ready = 0;
        start_run(0, 250, LINES - 8);
        wait_edges(runs[0].first_edge + 400);

        // End the run, so that no record is decided while the counter is cleared
        write_reg(REG_CTRL, 32'd0);
        wait_core(200);
        read_reg(REG_EVT_DROP_COUNT, dropped);
        read_reg(REG_STICKY, value);
        $display("averager_tb: %0d records dropped with evt_ready low, STICKY %h", dropped, value);
        if (dropped == 0) begin
            fail("no event record was dropped, so the clear is not tested");
        end
        if (!value[2]) begin
            fail("STICKY bit 2 is clear after event records were dropped");
        end

        // Take the waiting records, which the 32-entry FIFO kept in bin order
        host_ready = 1;
        wait_core(100);
        $display("averager_tb: %0d records waited in the event FIFO", records);
        if (records != 32) begin
            fail($sformatf("%0d records were offered after the host stalled, expected the 32 that the FIFO holds", records));
        end

        write_reg(REG_COUNT_CLEAR, 32'd1);
        wait_core(8);
        for (int k = 0; k < COUNTERS; k++) begin
            read_reg(REG_COUNTER + 12'(4 * k), value);
            if (value != 0) begin
                fail($sformatf("%s reads %0d after COUNT_CLEAR", COUNTER_NAMES[k], value));
            end
        end
        $display("averager_tb: every counter reads 0 after COUNT_CLEAR");
    endtask

    // Reset the sample domain alone, with the receiver's count, which the encoder times follow, and
    // run on from the same line with times of the new count; the next index edge starts the next run
    task automatic pulse_sample_reset(int pause);
        int reset_edge;
        int run;
        run = write_run;
        adc_on = 0;
        repeat (pause) @(posedge clk_smp);
        spindle_on = 0;
        write_run = -1;
        reset_edge = edge_times.size();
        @(posedge clk_smp);
        rst_smp_n = 1'b0;
        repeat (40) @(posedge clk_smp);
        rst_smp_n = 1'b1;
        epoch++;
        adc_limit = '1;
        $display("averager_tb: rst_smp_n pulsed for 40 cycles after line %0d of run %0d, %0d samples sent before it, receiver paused for %0d cycles before it",
                 (enc_line + LINES - 1) % LINES, run, samples_sent[epoch - 1], pause);
        runs.push_back('{first_edge: reset_edge + (LINES - enc_line) % LINES, grid: 0, sample_epoch: epoch, base: DRAM_BASE});
        write_run = runs.size() - 1;
        next_time = 256 + 41;
        adc_on = 1;
        spindle_on = 1;
    endtask

    // Sample reset alone in mid-run: the core takes no sample written before it, and the bins of the next run are
    // exact. The first reset meets a sample on its way out of the FIFO in mid-revolution. The second comes after a
    // pause of the receiver, which leaves the FIFO idle, two or three lines before an index edge, so that the next
    // run starts within 4 samples of it, while the resampler's window can still hold a sample from before it.
    task automatic run_sample_reset();
        logic [31:0] value;
        start_run(0, 250, LINES - 8);
        wait_edges(runs[0].first_edge + 1500);
        pulse_sample_reset(0);
        wait_edges(runs[1].first_edge + LINES - 8);
        adc_limit = 32'(((next_time + longint'(LINES - 2 - enc_line) * line_period) >> 8) + edge_lag);
        while (smp_count < adc_limit) begin
            @(posedge clk_smp);
        end
        pulse_sample_reset(20);
        wait_edges(runs[2].first_edge + 1);
        write_reg(REG_COUNT_CLEAR, 32'd1);
        wait_edges(runs[2].first_edge + 600);
        wait_core(100);
        read_reg(REG_GAP_COUNT, value);
        if (value != 0) begin
            fail($sformatf("GAP_COUNT reads %0d in run 2", value));
        end
        for (int run = 0; run < 3; run++) begin
            $display("averager_tb: run %0d from edge %0d: %0d bins checked, %0d zero beats",
                     run, runs[run].first_edge, bins_checked[run], zero_beats[run]);
            if (bins_checked[run] < (run == 2 ? 500 : 1000)) begin
                fail($sformatf("only %0d bins of run %0d were written", bins_checked[run], run));
            end
        end
        if (zero_beats[2] != 0) begin
            fail($sformatf("%0d beats of run 2 are zero", zero_beats[2]));
        end
    endtask

    // CTRL.enable cleared while the resampler waits for samples in the middle of a line
    task automatic run_enable_stop();
        logic [31:0] status;
        longint beats_at_stop;
        longint open_beats;
        int waited;
        start_run(3, 2000, LINES - 2);
        wait_edges(runs[0].first_edge + 45);

        // Pause the receiver and let the bins that have their samples leave; the run goes on, so no burst is padded
        adc_on = 0;
        wait_core(300);
        beats_at_stop = beats_taken;
        open_beats = beats_taken % 16;
        $display("averager_tb: receiver paused after %0d samples, %0d beats written, %0d of the open burst",
                 samples_sent[0], beats_taken, open_beats);
        if (open_beats == 0) begin
            fail("no burst is open at the pause, so the end of the run is not tested");
        end
        wait_core(300);
        if (beats_taken != beats_at_stop) begin
            fail($sformatf("%0d beats were written during the pause, before the run ended", beats_taken - beats_at_stop));
        end

        // End the run; its open burst must be filled with zero beats and sent
        write_reg(REG_CTRL, 32'd0);
        read_reg(REG_STATUS, status);
        if (status[0]) begin
            fail($sformatf("STATUS %h still shows running after CTRL.enable was cleared", status));
        end
        waited = 0;
        while (beats_taken % 16 != 0 && waited < 2000) begin
            @(posedge clk_core);
            waited++;
        end
        if (beats_taken % 16 != 0) begin
            fail($sformatf("the open burst holds %0d of 16 beats %0d cycles after CTRL.enable was cleared", beats_taken % 16, waited));
        end else begin
            $display("averager_tb: open burst completed %0d cycles after the run ended, %0d zero beats", waited, zero_beats[0]);
            if (zero_beats[0] != 16 - open_beats) begin
                fail($sformatf("%0d zero beats padded a burst of %0d bins", zero_beats[0], open_beats));
            end
        end
        wait_core(200);
        if (dram_wr_req_valid || bursts.size() != 0) begin
            fail("a write burst is offered after the run ended");
        end
    endtask

    // THRESH written after the index edge's copy but before the revolution's first bin is decided
    task automatic run_settings_copy();
        longint edge_cycle;
        longint written;
        logic [31:0] value;
        hold_index = 1;
        start_run(0, 250, LINES - 8);

        // Wait for the held index edge of revolution 1, then write the thresholds while its first bin waits for samples
        wait_edges(runs[0].first_edge + LINES + 1);
        edge_cycle = index_cycles[1];
        wait_core(20);
        written = core_cycle;
        for (int c = 0; c < 4; c++) begin
            write_reg(REG_THRESH + 12'(4 * c), 32'd0);
        end
        read_reg(REG_THRESH, value);
        if (value != 0) begin
            fail($sformatf("THRESH[0] reads %h after a write of 0", value));
        end
        $display("averager_tb: THRESH written %0d core cycles after the index edge of revolution 1 reached enc_*",
                 written - edge_cycle);
        if (written - edge_cycle <= 16) begin
            fail("the write is within 16 cycles of the index edge, where either revolution may use it");
        end
        adc_limit = '1;

        wait_edges(runs[0].first_edge + 2 * LINES + 600);
        wait_core(100);
        $display("averager_tb: event records by revolution: %0d, %0d, %0d; %0d bins checked",
                 records_of(0), records_of(1), records_of(2), bins_checked[0]);
        if (records_of(0) != 0 || records_of(1) != 0) begin
            fail("revolutions 0 and 1 have event records, so they did not use the thresholds copied at their index edges");
        end
        if (records_of(2) == 0) begin
            fail("revolution 2 has no event record with every threshold 0");
        end
    endtask

    // Read the counters that the encoder tests report
    task automatic report_counts(output logic [31:0] overflow, output logic [31:0] index_errors,
                                 output logic [31:0] gaps, output logic [31:0] sticky);
        read_reg(REG_SMP_OVERFLOW_COUNT, overflow);
        read_reg(REG_INDEX_ERROR_COUNT, index_errors);
        read_reg(REG_GAP_COUNT, gaps);
        read_reg(REG_STICKY, sticky);
        $display("averager_tb: SMP_OVERFLOW_COUNT %0d, INDEX_ERROR_COUNT %0d, GAP_COUNT %0d, STICKY %h",
                 overflow, index_errors, gaps, sticky);
    endtask

    // A run whose first line spreads its bins over a 3,000-sample stop of the encoder, at 90% of the full rate
    // at G = 2; the edges that arrive meanwhile must all be counted, so that every later line keeps its angle
    task automatic run_long_line();
        localparam int GRID = 2;
        logic [31:0] overflow;
        logic [31:0] index_errors;
        logic [31:0] gaps;
        logic [31:0] sticky;
        logic [31:0] status;
        int revolution_bins;
        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        stall_edge = 12;
        stall_time = 3000 * 256;
        start_run(GRID, 1071, LINES - 12);
        revolution_bins = LINES << GRID;

        // Let revolution 3 finish
        wait_edges(runs[0].first_edge + 4 * LINES + 8);
        wait_core(200);
        report_counts(overflow, index_errors, gaps, sticky);
        read_reg(REG_STATUS, status);
        $display("averager_tb: STATUS %h", status);
        for (int r = 0; r < 4; r++) begin
            $display("averager_tb: revolution %0d: %0d bins checked, %0d zero beats", r, checked_by_rev[0][r], zero_by_rev[0][r]);
        end
        $display("averager_tb: last filler bin at p = %0d (line %0d), %0d core cycles after the first index edge reached enc_*",
                 last_zero_p[0], last_zero_p[0] >> GRID, last_zero_cycle[0] - index_cycles[0]);

        if (index_errors != 0) begin
            fail($sformatf("INDEX_ERROR_COUNT reads %0d, so a line was lost", index_errors));
        end
        if (!status[0] || status[19:8] != 12'd4) begin
            fail($sformatf("STATUS %h is not running in revolution 4 of the first run", status));
        end
        if (checked_by_rev[0][0] < 4) begin
            fail("the first line's bins, whose samples were kept, were not all written with data");
        end
        if (checked_by_rev[0][3] != revolution_bins || zero_by_rev[0][3] != 0) begin
            fail($sformatf("revolution 3 has %0d of %0d bins right and %0d zero beats", checked_by_rev[0][3], revolution_bins, zero_by_rev[0][3]));
        end
        if (gaps == 0) begin
            fail("no filler bin was counted, so the stop did not hold the first line");
        end
    endtask

    // rst_smp_n between line 2,047 and the index edge at G = 1 or 2 and 90% of the full rate, with no edge between
    // the reset and that edge: the index edge has no period on the new count, so the next run starts one revolution later
    task automatic run_reset_period();
        int GRID;
        longint period;
        logic [31:0] status;
        logic [31:0] bin_count;
        logic [31:0] later_count;
        logic [31:0] gaps;
        int reset_edge;
        if (!$value$plusargs("grid=%d", GRID)) GRID = 1;
        period = longint'(real'(256 << GRID) / 1.0625 / 0.9);
        start_run(GRID, period, LINES - 8);

        // Stretch line 2,047 to 120 samples and stop the encoder after it
        stall_edge = runs[0].first_edge + LINES - 1;
        stall_time = 120 * 256 - period;
        stop_edge = runs[0].first_edge + LINES;
        wait_edges(stop_edge);
        wait_core(20);
        if (edge_times.size() != stop_edge) begin
            fail("the encoder did not stop before the index edge");
        end

        // Reset the sample domain and the receiver's count for 32 cycles
        adc_on = 0;
        write_run = -1;
        @(posedge clk_smp);
        rst_smp_n = 1'b0;
        repeat (32) @(posedge clk_smp);
        rst_smp_n = 1'b1;
        epoch++;
        reset_edge = edge_times.size();
        runs.push_back('{first_edge: reset_edge + LINES, grid: GRID, sample_epoch: epoch, base: DRAM_BASE});
        write_run = runs.size() - 1;
        next_time = 256 * 3 + 41;
        adc_on = 1;
        spindle_on = 1;
        $display("averager_tb: rst_smp_n pulsed for 32 cycles after line 2047, index edge next");

        // No run at the index edge after the reset
        wait_edges(reset_edge + 1000);
        read_reg(REG_STATUS, status);
        read_reg(REG_BIN_COUNT, bin_count);
        wait_edges(reset_edge + 1800);
        read_reg(REG_BIN_COUNT, later_count);
        $display("averager_tb: 1,000 edges after the reset STATUS %h, BIN_COUNT %0d, and %0d after 800 more edges",
                 status, bin_count, later_count);
        if (status[0]) begin
            fail($sformatf("a run is in progress at the index edge after the reset, STATUS %h", status));
        end
        if (!status[1]) begin
            fail($sformatf("the averager is not armed after the reset, STATUS %h", status));
        end

        // The run starts at the next index edge, with every bin right
        wait_edges(runs[1].first_edge + 1);
        write_reg(REG_COUNT_CLEAR, 32'd1);
        wait_edges(runs[1].first_edge + 1000);
        wait_core(100);
        read_reg(REG_STATUS, status);
        read_reg(REG_GAP_COUNT, gaps);
        $display("averager_tb: run 1 from edge %0d: STATUS %h, %0d bins checked, %0d zero beats, GAP_COUNT %0d",
                 runs[1].first_edge, status, bins_checked[1], zero_beats[1], gaps);
        if (!status[0] || status[7:4] != 4'(GRID) || status[19:8] != 12'd0) begin
            fail($sformatf("STATUS %h is not running in revolution 0 at G = %0d", status, GRID));
        end
        if (bins_checked[1] < (900 << GRID)) begin
            fail($sformatf("only %0d bins of run 1 were written", bins_checked[1]));
        end
        if (zero_beats[1] != 0 || gaps != 0) begin
            fail($sformatf("run 1 has %0d zero beats and GAP_COUNT %0d", zero_beats[1], gaps));
        end
    endtask

    // An edge in the cycle in which idle is entered ends idle, and counts as the edge before the next index edge.
    // G is 0, so that the first line's bins do not spread over the 40 samples after the wake.
    task automatic run_idle_edge();
        localparam int GRID = 0;
        logic [31:0] status;
        logic [31:0] gaps;
        longint edge_time;
        int index_edge;
        write_reg(REG_IDLE_TIMEOUT, 32'd200);
        write_reg(REG_GRID, 32'(GRID));
        write_reg(REG_CTRL, 32'd1);
        line_period = 250;
        enc_line = 1900;
        next_time = 256 * 6 + 93;
        adc_on = 1;
        stop_edge = LINES - 1 - 1900;
        spindle_on = 1;
        wait_edges(stop_edge);
        $display("averager_tb: encoder stopped after line %0d", (enc_line + LINES - 1) % LINES);

        // Send line 2,047 in the cycle that enters idle
        do begin
            @(negedge clk_core);
        end while (!(u_dut.u_power_ctrl.idle_next && !u_dut.u_power_ctrl.idle));
        edge_time = (longint'(smp_count) - 2) << 8;
        enc_valid = 1'b1;
        enc_index = 1'b0;
        enc_time = 32'(edge_time);
        edge_times.push_back(32'(edge_time));
        counted_line = (counted_line + 1) % LINES;
        edge_lines.push_back(counted_line);
        enc_line = 0;
        index_edge = edge_times.size();
        runs.push_back('{first_edge: index_edge, grid: GRID, sample_epoch: epoch, base: DRAM_BASE});
        write_run = 0;
        next_time = edge_time + 40 * 256;
        spindle_on = 1;
        @(posedge clk_core);
        #1;
        if (!u_dut.u_power_ctrl.idle) begin
            fail("idle was not entered at the edge");
        end
        $display("averager_tb: line 2047 sent in the cycle that enters idle, at %0.1f ns", $realtime);

        wait_edges(index_edge + 1);
        write_reg(REG_COUNT_CLEAR, 32'd1);
        wait_edges(index_edge + 1000);
        wait_core(100);
        read_reg(REG_STATUS, status);
        read_reg(REG_GAP_COUNT, gaps);
        $display("averager_tb: run from edge %0d: STATUS %h, %0d bins checked, %0d zero beats, GAP_COUNT %0d",
                 index_edge, status, bins_checked[0], zero_beats[0], gaps);
        if (!status[0] || status[19:8] != 12'd0) begin
            fail($sformatf("STATUS %h is not running in revolution 0 after the index edge that followed idle", status));
        end
        if (bins_checked[0] < 900) begin
            fail($sformatf("only %0d bins of the run were written", bins_checked[0]));
        end
        if (zero_beats[0] != 0 || gaps != 0) begin
            fail($sformatf("the run has %0d zero beats and GAP_COUNT %0d", zero_beats[0], gaps));
        end
    endtask

    // Start the spindle again a few lines before an index edge, with times that follow the sample count
    task automatic resume_spindle(int grid, longint period, int first_line);
        runs.push_back('{first_edge: edge_times.size() + (LINES - first_line) % LINES, grid: grid, sample_epoch: epoch, base: DRAM_BASE});
        write_run = runs.size() - 1;
        line_period = period;
        enc_line = first_line;
        next_time = (longint'(smp_count) + 4) * 256 + 93;
        spindle_on = 1;
        wait_edges(runs[write_run].first_edge + 1);
    endtask

    // Count the bins first to last - 1 of a run that were written with data, and those written as zero
    task automatic count_written(int run, longint first, longint last, output int with_data, output int zero);
        with_data = 0;
        zero = 0;
        for (longint p = first; p < last; p++) begin
            longint key;
            key = (longint'(run) << 32) | p;
            if (written.exists(key)) begin
                if (written[key] != 64'd0) begin
                    with_data++;
                end else begin
                    zero++;
                end
            end
        end
    endtask

    // Check a run of run 0: no sample is lost and no counter or sticky bit moves, and every bin of its first
    // revolutions is written with the value that the bench interpolates, which the write port model compares
    task automatic check_lossless(string name, int revolutions);
        logic [31:0] overflow;
        logic [31:0] gaps;
        logic [31:0] index_errors;
        logic [31:0] sticky;
        int with_data;
        int zero;
        wait_edges(runs[0].first_edge + revolutions * LINES + 40);
        wait_core(200);
        read_reg(REG_COUNTER, overflow);
        read_reg(REG_GAP_COUNT, gaps);
        read_reg(REG_INDEX_ERROR_COUNT, index_errors);
        read_reg(REG_STICKY, sticky);
        count_written(0, 0, revolutions * LINES, with_data, zero);
        $display("averager_tb: %s: SMP_OVERFLOW_COUNT %0d, GAP_COUNT %0d, INDEX_ERROR_COUNT %0d, STICKY %h, %0d of %0d bins written with the interpolated value, %0d as zero",
                 name, overflow, gaps, index_errors, sticky, with_data, revolutions * LINES, zero);
        if (overflow != 0 || gaps != 0 || index_errors != 0 || sticky != 0) begin
            fail($sformatf("%s: a counter or sticky bit moved with every edge within the lag bound", name));
        end
        if (with_data != revolutions * LINES) begin
            fail($sformatf("%s: %0d of the %0d bins of the first %0d revolutions were written with data",
                           name, with_data, revolutions * LINES, revolutions));
        end
    endtask

    // Edges every 20.0 samples at G = 0, each 0 to 20 ns after its sample reached adc_*, for one revolution
    task automatic run_slow();
        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        timed_lag = 1;
        delay_low_ns = 0.0;
        delay_high_ns = 20.0 - 2.0 * CORE_HALF_NS;
        edge_delay = 0.0;
        start_run(0, 256 * 20, LINES - 3);
        check_lossless("slow run", 1);
    endtask

    // Edges at 90% of full rate at G = 0 with a pause of 30 samples after line 1,000, for two revolutions
    task automatic run_pause();
        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        timed_lag = 1;
        delay_low_ns = 0.0;
        delay_high_ns = 6.0;
        edge_delay = 0.0;
        pause_edge = edge_times.size() + 3 + 1001;
        pause_length = 256 * 30;
        start_run(0, 268, LINES - 3);
        check_lossless("pause run", 2);
    endtask

    // Count the bins first to last - 1 of a run, at any revolution, that were written with data and as zero
    task automatic count_beats(int run, longint first, longint last, output int with_data, output int zero);
        with_data = 0;
        zero = 0;
        for (longint p = first; p < last; p++) begin
            longint key;
            key = (longint'(run) << 40) | p;
            if (data_by_p.exists(key)) begin
                if (data_by_p[key]) begin
                    with_data++;
                end else begin
                    zero++;
                end
            end
        end
    endtask

    // Wait for the given line of a run, with a line at each index edge on the beats written so far
    task automatic follow_run(int run, int lines);
        for (int r = 1; r * LINES <= lines; r++) begin
            wait_edges(runs[run].first_edge + r * LINES);
            $display("averager_tb: revolution %0d reached enc_* at %0.1f us: %0d bins checked, %0d zero beats, last zero beat at p = %0d",
                     r, $realtime / 1000.0, bins_checked[run], zero_beats[run], zero_beats[run] != 0 ? last_zero_p[run] : -1);
        end
        wait_edges(runs[run].first_edge + lines);
    endtask

    // Skipped lines behind one long line, at G = 1 unless told, with edges at a fixed share of the full rate, each
    // 0 to 12 ns after its sample. The long line spreads its bins over a pause of the encoder 3,300 lines into the
    // run (start=index), over a stop that the run's index edge ends (start=stop), or over the gap before line 2,047
    // in which CTRL.enable is written (start=enable), with the same gap before the index edge. The skipped lines
    // must drain at the spare bin rate, and every later bin must be written with its interpolated value.
    task automatic run_skip_drain();
        int grid;
        int rate;
        int pause;
        int revolutions;
        string start;
        longint period;
        real share;
        int long_line;
        real long_period;
        real wait_cycles;
        longint estimate;
        longint bound;
        int end_lines;
        longint first_long;
        longint last_filler;
        longint first_filler;
        longint drain_end;
        longint check_end;
        int before_data;
        int before_zero;
        int early_data;
        int early_zero;
        int after_data;
        int after_zero;
        realtime written_at;
        logic [31:0] overflow;
        logic [31:0] index_errors;
        logic [31:0] gaps;
        logic [31:0] sticky;
        logic [31:0] status;
        logic [31:0] bin_count;
        if (!$value$plusargs("grid=%d", grid)) grid = 1;
        if (!$value$plusargs("rate=%d", rate)) rate = 84;
        if (!$value$plusargs("pause=%d", pause)) pause = 767;
        if (!$value$plusargs("start=%s", start)) start = "index";
        if (!$value$plusargs("revolutions=%d", revolutions)) revolutions = 5;

        // Take the line period from the share of the full rate, one bin per core cycle
        period = longint'(real'(256 << grid) / 1.0625 / (real'(rate) / 100.0) + 0.5);
        share = real'(256 << grid) / 1.0625 / real'(period);

        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        timed_lag = 1;
        delay_low_ns = 0.0;
        delay_high_ns = 12.0 - 2.0 * CORE_HALF_NS;
        edge_delay = 0.0;

        if (start == "index") begin
            // Pause after line 3,300 of the run
            long_line = 3301;
            long_period = real'(pause);
            pause_edge = 3 + long_line;
            pause_length = 256 * longint'(pause);
            start_run(grid, period, LINES - 3);
        end else if (start == "stop") begin
            // Stop after line 2,047, as the long-line test does
            long_line = 0;
            long_period = real'(pause) + real'(period) / 256.0;
            stall_edge = 12;
            stall_time = 256 * longint'(pause);
            start_run(grid, period, LINES - 12);
        end else begin
            // Turn the encoder from line 2,008 with the averager disabled, and leave the gap after lines 2,046 and 2,047
            long_line = 0;
            long_period = real'(pause);
            pause_edge = 39;
            pause_length = 256 * longint'(pause);
            stall_edge = 40;
            stall_time = 256 * longint'(pause) - period;
            write_reg(REG_GRID, 32'(grid));
            runs.push_back('{first_edge: 40, grid: grid, sample_epoch: epoch, base: start_base});
            write_run = 0;
            line_period = period;
            enc_line = LINES - 40;
            next_time = 256 * 6 + 93;
            adc_on = 1;
            spindle_on = 1;

            // Arm the averager in the gap before line 2,047, which then gives the index edge its period
            wait_edges(39);
            written_at = $realtime;
            write_reg(REG_CTRL, 32'd1);
            $display("averager_tb: CTRL.enable written within %0.1f ns after line 2046 reached enc_*, line 2047 due %0d ns after it",
                     $realtime - written_at + 2.0 * CORE_HALF_NS, 10 * pause);
            if (edge_times.size() != 39) begin
                fail("line 2047 reached enc_* before CTRL.enable was written");
            end
            wait_edges(41);
            $display("averager_tb: run 0 starts at G = %0d, line period %0.3f samples, index edge at %0.3f samples",
                     grid, real'(period) / 256.0, real'(edge_times[40]) / 256.0);
        end
        first_long = longint'(long_line) << grid;
        $display("averager_tb: skip drain: %0.2f%% of the full rate, line %0d of the run has a period of %0.1f samples",
                 100.0 * share, long_line, long_period);

        // The long line's last bin waits (1 - 2^-G) of its period for its samples, W core cycles, while lines keep
        // coming at the share rho of the full rate and are skipped behind it. The skipped lines then drain at the
        // spare rate 1 - rho, so the filler bins end about rho W / (1 - rho) bins after the long line (about 2,130
        // bins at 84% after a 767-sample pause). The bound allows a quarter more, and 64 lines for the queues and
        // for the first lines after the drain, whose samples the FIFO may have lost while the filler bins passed.
        wait_cycles = long_period * (1.0 - 1.0 / real'(1 << grid)) * 1.0625;
        estimate = longint'(share * wait_cycles / (1.0 - share));
        bound = estimate + estimate / 4 + (64 << grid);

        // Run to the middle of the last revolution, well after the drain
        end_lines = (long_line / LINES + revolutions) * LINES + LINES / 2;
        follow_run(0, end_lines);
        wait_core(200);
        report_counts(overflow, index_errors, gaps, sticky);
        read_reg(REG_BIN_COUNT, bin_count);
        read_reg(REG_STATUS, status);
        $display("averager_tb: BIN_COUNT %0d, STATUS %h, %0d bins checked, %0d zero beats", bin_count, status, bins_checked[0], zero_beats[0]);

        // Every bin up to the long line's last is interpolated
        count_beats(0, 0, first_long + (1 << grid), before_data, before_zero);
        $display("averager_tb: %0d of the %0d bins up to the long line's last at p = %0d written with data, %0d as zero",
                 before_data, first_long + (1 << grid), first_long + (1 << grid) - 1, before_zero);
        if (before_data != first_long + (1 << grid)) begin
            fail($sformatf("%0d of the %0d bins up to the long line's last were written with data", before_data, first_long + (1 << grid)));
        end

        // Find the first filler bin after the long line, the first interpolated bin after it, and the last filler bin
        check_end = ((longint'(end_lines - 64) << grid) / 16) * 16;
        last_filler = (zero_beats[0] != 0) ? last_zero_p[0] : -1;
        first_filler = first_long + (1 << grid);
        while (first_filler < check_end && !(data_by_p.exists((longint'(0) << 40) | first_filler) && !data_by_p[(longint'(0) << 40) | first_filler])) begin
            first_filler++;
        end
        drain_end = first_filler;
        while (drain_end < check_end && !(data_by_p.exists((longint'(0) << 40) | drain_end) && data_by_p[(longint'(0) << 40) | drain_end])) begin
            drain_end++;
        end
        $display("averager_tb: filler bins from p = %0d, the last at p = %0d, %0d bins after the long line (estimate %0d, bound %0d)",
                 first_filler, last_filler, last_filler - first_long, estimate, bound);
        if (drain_end < check_end && drain_end <= last_filler) begin
            count_beats(0, drain_end, last_filler + 1, early_data, early_zero);
            $display("averager_tb: first interpolated bin after the skipped lines at p = %0d; %0d of the %0d bins from there to the last filler were filler bins",
                     drain_end, early_zero, last_filler + 1 - drain_end);
        end else if (drain_end < check_end) begin
            $display("averager_tb: first interpolated bin after the skipped lines at p = %0d; no filler bin after it", drain_end);
        end else begin
            $display("averager_tb: no interpolated bin after the skipped lines up to p = %0d", check_end);
        end

        if (last_filler < first_long) begin
            fail("no filler bin followed the long line, so the drain is not tested");
        end else if (last_filler - first_long > longint'(bound)) begin
            fail($sformatf("the last filler bin is %0d bins after the long line, beyond the bound of %0d", last_filler - first_long, bound));
        end else begin
            // Every bin after the last filler bin is interpolated
            count_beats(0, last_filler + 1, check_end, after_data, after_zero);
            $display("averager_tb: %0d of the %0d bins after the last filler up to p = %0d written with data",
                     after_data, check_end - last_filler - 1, check_end);
            if (longint'(after_data) != check_end - last_filler - 1) begin
                fail($sformatf("%0d of the %0d bins after the last filler bin were written with data", after_data, check_end - last_filler - 1));
            end
        end
        if (index_errors != 0) begin
            fail($sformatf("INDEX_ERROR_COUNT reads %0d, so a line was lost", index_errors));
        end
        if (!status[0] || status[7:4] != 4'(grid) || status[19:8] != 12'(end_lines / LINES)) begin
            fail($sformatf("STATUS %h is not running in revolution %0d at G = %0d", status, end_lines / LINES, grid));
        end
    endtask

    // Weight of the current bin for channel c in revolution r, distinct in every revolution. Revolution 0's weight
    // of 3.0 gives the run's first bin a sum of at least 43,008, and revolution 2's of 0.5 sums of 7,168 to 17,407.
    function automatic logic [15:0] current_weight(int r, int c);
        if (r == 0) begin
            return 16'hC000 + 16'(c * 16'h0100);
        end else if (r == 2) begin
            return 16'h2000 + 16'(c * 16'h0100);
        end
        return 16'h1000 + 16'(r * 16'h0400) + 16'(c * 16'h0100);
    endfunction

    // Write the settings that the next index edge copies for revolution r. Only revolution 2 can make records, with
    // every threshold 0, and the others have the maximum, which no sum can exceed. The baseline carries revolution 1's
    // shift into revolution 2: the run's first bin loads it high, k = 15 in revolution 0 keeps it there, and k = 0 in
    // revolution 1 takes it to 0 at its first filler bin. Revolution 2 then starts from 0 and follows at k = 15, far
    // below each of its sums, so that every interpolated bin of it hits in all four channels. With k = 15 in
    // revolution 1 the baseline would still hold about half of that first sum, above every sum of revolution 2.
    task automatic write_revolution_settings(int r);
        for (int c = 0; c < 4; c++) begin
            write_reg(REG_THRESH + 12'(4 * c), (r == 2) ? 32'd0 : 32'h000F_FFFF);
            write_reg(REG_WEIGHT + 12'(16 * c), 32'(current_weight(r, c)));
        end
        write_reg(REG_BASE_SHIFT, (r == 0 || r == 2) ? 32'd15 : 32'd0);
    endtask

    // Two index edges skipped behind one long line: a run whose line 0 spreads its bins over a long stop of the
    // encoder, at 30% of the full rate at G = 2, so that the index edges of revolutions 1 and 2 reach the pins while
    // the skipped lines wait. The settings of each revolution are written at the thirds of the one before, and every
    // bin of revolution 2 must use revolution 2's copy, with that revolution's damage and priors.
    task automatic run_skip_index_marks();
        localparam int LEAD = 40;
        int grid;
        int period;
        int stop;
        int revolution_bins;
        int with_data [4];
        int zero [4];
        int records_in [4];
        int other_records;
        int wrong_records;
        int zero_total;
        int first_line_zero;
        int first_line_data;
        logic [31:0] status;
        logic [31:0] bin_count;
        logic [31:0] missing;
        logic [31:0] overflow;
        logic [31:0] index_errors;
        logic [31:0] gaps;
        logic [31:0] sticky;
        logic [31:0] dropped;
        if (!$value$plusargs("grid=%d", grid)) grid = 2;
        if (!$value$plusargs("period=%d", period)) period = 3200;
        if (!$value$plusargs("stop=%d", stop)) stop = 65000;
        revolution_bins = LINES << grid;

        // Narrow the samples to 0x4000 to 0x7FFF, so that every interpolated value is at least 0x3800
        sample_base = 16'h4000;
        sample_span = 16'h4000;
        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        write_reg(REG_GRID, 32'(grid));
        write_revolution_settings(0);
        timed_lag = 1;
        delay_low_ns = 0.0;
        delay_high_ns = 16.0 - 2.0 * CORE_HALF_NS;
        edge_delay = 0.0;

        // Turn the encoder from line 2,008, stop it after line 2,047, and stop it for good after four revolutions
        runs.push_back('{first_edge: LEAD, grid: grid, sample_epoch: epoch, base: start_base});
        write_run = 0;
        line_period = period;
        enc_line = LINES - LEAD;
        next_time = 256 * 6 + 93;
        stall_edge = LEAD;
        stall_time = 256 * longint'(stop) - longint'(period);
        stop_edge = LEAD + 4 * LINES;
        adc_on = 1;
        spindle_on = 1;

        // Arm the averager 12 lines before line 2,047
        wait_edges(LEAD - 12);
        write_reg(REG_CTRL, 32'd1);
        $display("averager_tb: CTRL.enable written after line %0d, outside a run", (enc_line + LINES - 1) % LINES);
        wait_edges(LEAD + 1);
        $display("averager_tb: run 0 starts at G = %0d, line period %0.3f samples, index edge at %0.3f samples after a stop of %0d samples",
                 grid, real'(period) / 256.0, real'(edge_times[LEAD]) / 256.0, stop);

        // Write the next revolution's settings at the thirds of each revolution, far from the index edges
        for (int r = 0; r < 4; r++) begin
            wait_edges(LEAD + r * LINES + LINES / 3);
            write_revolution_settings(r + 1);
            wait_edges(LEAD + r * LINES + 2 * LINES / 3);
            write_revolution_settings(r + 1);
            $display("averager_tb: settings of revolution %0d written at the thirds of revolution %0d at enc_*, %0.1f us: %0d bins checked, %0d zero beats, %0d records",
                     r + 1, r, $realtime / 1000.0, bins_checked[0], zero_beats[0], records);
        end

        // Let the bins of the last line reach the decision; no index edge follows, so no bin of revolution 4 does
        wait_edges(stop_edge);
        repeat (300) @(posedge clk_smp);
        wait_core(100);
        report_counts(overflow, index_errors, gaps, sticky);
        read_reg(REG_BIN_COUNT, bin_count);
        read_reg(REG_MISSING_COUNT, missing);
        read_reg(REG_EVT_DROP_COUNT, dropped);
        read_reg(REG_STATUS, status);
        $display("averager_tb: BIN_COUNT %0d, MISSING_COUNT %0d, EVT_DROP_COUNT %0d, STATUS %h", bin_count, missing, dropped, status);

        // Sort the beats and the records by revolution
        zero_total = 0;
        for (int r = 0; r < 4; r++) begin
            count_written(0, longint'(r) * revolution_bins, longint'(r + 1) * revolution_bins, with_data[r], zero[r]);
            zero_total += zero[r];
            records_in[r] = 0;
        end
        count_written(0, 2 * longint'(revolution_bins), 2 * longint'(revolution_bins) + (1 << grid), first_line_data, first_line_zero);
        other_records = 0;
        wrong_records = 0;
        for (int k = 0; k < record_words[0].size(); k++) begin
            logic [63:0] record;
            int rev;
            longint key;
            logic [19:0] sum;
            record = record_words[0][k];
            rev = int'(record[30:19]);
            if (rev < 4) begin
                records_in[rev]++;
            end
            if (rev != 2) begin
                other_records++;
                continue;
            end

            // Check the record against revolution 2's settings and its written bin
            key = (longint'(0) << 32) | (2 * longint'(revolution_bins) + longint'(record[18:0]));
            sum = written.exists(key) ? 20'((34'(current_weight(2, 0)) * 34'(written[key][15:0])) >> 14) : 20'd0;
            if (!written.exists(key) || written[key] == 64'd0 || record[34:31] != 4'hF || record[37:35] != 3'b111
                || record[38] || !record[39] || record[63:60] != 4'(grid) || record[59:40] != sum) begin
                wrong_records++;
                if (wrong_records <= 10) begin
                    fail($sformatf("revolution 2, bin %0d: record %h has hit %h, missing %b, filler %0d, damaged %0d, sum %h; expected hit f, missing 111, filler 0, damaged 1, sum %h%s",
                                   record[18:0], record, record[34:31], record[37:35], record[38], record[39], record[59:40], sum,
                                   (written.exists(key) && written[key] != 64'd0) ? "" : ", and the bin was not written with data"));
                end else begin
                    errors++;
                end
            end
        end
        for (int r = 0; r < 4; r++) begin
            $display("averager_tb: revolution %0d: %0d bins written with data, %0d as zero, %0d records", r, with_data[r], zero[r], records_in[r]);
        end
        $display("averager_tb: %0d records outside revolution 2, %0d records of revolution 2 wrong", other_records, wrong_records);

        // The case: both index edges skipped, and the skipped lines drained inside revolution 2
        if (with_data[1] != 0 || first_line_data != 0) begin
            fail($sformatf("revolution 1 has %0d and line 0 of revolution 2 %0d bins with data, so their index edges were not both skipped",
                           with_data[1], first_line_data));
        end
        if (with_data[2] < revolution_bins / 8 || zero[2] == 0) begin
            fail($sformatf("revolution 2 has %0d bins with data and %0d zero, so the skipped lines did not drain inside it", with_data[2], zero[2]));
        end

        // Revolution 2's copy: a record for every interpolated bin, and none in the other revolutions
        if (other_records != 0) begin
            fail($sformatf("%0d records outside revolution 2, whose thresholds no sum can exceed", other_records));
        end
        if (records_in[2] != with_data[2]) begin
            fail($sformatf("revolution 2 has %0d records for its %0d interpolated bins, each of which exceeds every threshold",
                           records_in[2], with_data[2]));
        end

        // Revolutions 0 to 2 are damaged by their filler bins, and revolution r has no slot d > r, so no prior is used
        if (bin_count != 32'(4 * revolution_bins) || missing != 3 * bin_count) begin
            fail($sformatf("BIN_COUNT %0d and MISSING_COUNT %0d, expected %0d and %0d", bin_count, missing, 4 * revolution_bins, 12 * revolution_bins));
        end
        if (with_data[3] != revolution_bins || zero[3] != 0) begin
            fail($sformatf("revolution 3 has %0d of its %0d bins written with data and %0d as zero", with_data[3], revolution_bins, zero[3]));
        end
        if (gaps != 32'(zero_total) || index_errors != 0 || dropped != 0) begin
            fail($sformatf("GAP_COUNT %0d for %0d zero beats, INDEX_ERROR_COUNT %0d, EVT_DROP_COUNT %0d", gaps, zero_total, index_errors, dropped));
        end
        if (!status[0] || status[7:4] != 4'(grid) || status[19:8] != 12'd3) begin
            fail($sformatf("STATUS %h is not running in revolution 3 at G = %0d", status, grid));
        end
    endtask

    // Settings that an index edge copies, as the bench wrote them for each revolution
    typedef struct {
        logic [19:0] thresh [4];
        logic [15:0] weight [4][4];
        logic [3:0]  base_shift;
    } settings_t;

    settings_t    revolution_settings [int];

    // Draw a setting from a hash of its revolution and register, so that no value depends on when it is written
    function automatic int unsigned setting_draw(int r, int item, int unsigned low, int unsigned high);
        return low + 32'(mix({32'(r), 32'(item)} ^ {32'(seed), 32'hA54F_F53A}) % 64'(high - low + 1));
    endfunction

    // Write the settings that revolution r is to copy: THRESH[0] 0 in odd revolutions and 0xFFFFF in even ones,
    // the other thresholds up to 12,000, every weight from 0x400 to 0x1C00, and BASE_SHIFT 8 to 15
    task automatic write_random_settings(int r);
        settings_t settings;
        for (int c = 0; c < 4; c++) begin
            settings.thresh[c] = (c != 0) ? 20'(setting_draw(r, c, 0, 12000)) : (r % 2 == 1) ? 20'd0 : 20'hF_FFFF;
            for (int d = 0; d < 4; d++) begin
                settings.weight[c][d] = 16'(setting_draw(r, 4 + 4 * c + d, 32'h400, 32'h1C00));
            end
        end
        settings.base_shift = 4'(setting_draw(r, 20, 8, 15));
        for (int c = 0; c < 4; c++) begin
            write_reg(REG_THRESH + 12'(4 * c), 32'(settings.thresh[c]));
            for (int d = 0; d < 4; d++) begin
                write_reg(REG_WEIGHT + 12'(16 * c + 4 * d), 32'(settings.weight[c][d]));
            end
        end
        write_reg(REG_BASE_SHIFT, 32'(settings.base_shift));
        revolution_settings[r] = settings;
    endtask

    // Name the revolutions whose written thresholds and shift the given ones are
    function automatic string settings_owner(logic [79:0] thresh, logic [3:0] base_shift);
        string owner;
        owner = "";
        foreach (revolution_settings[r]) begin
            bit same;
            same = (revolution_settings[r].base_shift == base_shift);
            for (int c = 0; c < 4; c++) begin
                same &= (revolution_settings[r].thresh[c] == thresh[20*c +: 20]);
            end
            if (same) begin
                owner = {owner, (owner == "") ? "" : " ", $sformatf("%0d", r)};
            end
        end
        return (owner == "") ? "no revolution's" : {"revolution ", owner, "'s"};
    endfunction

    // Settings copies and revolution loads inside the block, printed with +verbose to help debugging; no check uses them
    bit           verbose;
    bit           copy_seen;
    int           copies_taken;

    always @(posedge clk_core) begin
        if (verbose && rst_core_n) begin
            if (u_dut.settings_copy && !copy_seen) begin
                $display("averager_tb: settings copy %0d taken at core cycle %0d", copies_taken, core_cycle);
                copies_taken++;
            end
            copy_seen = u_dut.settings_copy;
            if (u_dut.wt_valid && u_dut.wt_rev_first) begin
                $display("averager_tb: revolution %0d loads its first bin at core cycle %0d with THRESH %h %h %h %h and BASE_SHIFT %0d, %s settings",
                         u_dut.wt_p >> (11 + u_dut.wt_g), core_cycle, u_dut.next_thresh[19:0], u_dut.next_thresh[39:20],
                         u_dut.next_thresh[59:40], u_dut.next_thresh[79:60], u_dut.next_base_shift,
                         settings_owner(u_dut.next_thresh, u_dut.next_base_shift));
            end
        end
    end

    // Weighted sum of channel c, from the current bin and the three priors
    function automatic logic [19:0] weighted_sum(settings_t settings, int c, logic [63:0] x [4]);
        logic [33:0] total;
        total = 34'd0;
        for (int d = 0; d < 4; d++) begin
            total += 34'(settings.weight[c][d]) * 34'(x[d][16*c +: 16]);
        end
        return total[33:14];
    endfunction

    // Name the revolutions whose weights give a record's sum, to tell which copy decided a wrong record
    function automatic string sum_owner(logic [63:0] record, logic [63:0] x [4]);
        string owner;
        int c;
        owner = "";
        c = 0;
        while (c < 3 && !record[31 + c]) begin
            c++;
        end
        foreach (revolution_settings[r]) begin
            if (weighted_sum(revolution_settings[r], c, x) == record[59:40]) begin
                owner = {owner, (owner == "") ? "" : " ", $sformatf("%0d", r)};
            end
        end
        return (owner == "") ? "no revolution's weights" : {"the weights of revolution ", owner};
    endfunction

    // Per-revolution results of the decision check
    int           decided_by_rev [int];
    int           fillers_by_rev [int];
    int           expected_by_rev [int];
    int           matched_by_rev [int];
    int           wrong_by_rev [int];
    int           lost_by_rev [int];
    int           extra_by_rev [int];
    bit           sums_by_rev [int];
    longint       first_filler [int];

    // Inputs of bin p: the written beat, 0 for a filler bin, and the beat of revolution r - d for slot d, used
    // where r >= d and revolution r - d has no filler bin. The DRAM returns within 24 cycles, so every other
    // prior is in the buffer in time.
    function automatic void bin_inputs(longint p, longint revolution_bins, output logic [63:0] x [4], output logic [2:0] missing);
        int r;
        r = int'(p / revolution_bins);
        x[0] = beat_values[p];
        for (int d = 1; d <= 3; d++) begin
            missing[d - 1] = (r < d) || first_filler.exists(r - d);
            x[d] = missing[d - 1] ? 64'd0 : beat_values[p - longint'(d) * revolution_bins];
        end
    endfunction

    // Decide the bins below bin_total in p order and give the records due, in bin order. Each revolution uses its
    // own settings, except that revolution changed uses those of revolution copy. The damaged bit is left unchecked
    // around a revolution's first filler bin, where it takes effect.
    task automatic model_records(int grid, longint bin_total, int changed, int copy,
                                 ref longint due_bins [$], ref logic [63:0] due_words [$], ref bit damage_known [$]);
        longint revolution_bins;
        logic [35:0] baseline [4];
        revolution_bins = LINES << grid;
        due_bins.delete();
        due_words.delete();
        damage_known.delete();
        for (longint p = 0; p < bin_total; p++) begin
            int r;
            logic [63:0] x [4];
            logic [2:0] missing;
            logic [19:0] sums [4];
            logic [3:0] hit;
            logic [63:0] expected;
            settings_t settings;
            int c;
            r = int'(p / revolution_bins);
            settings = revolution_settings[(r == changed) ? copy : r];
            bin_inputs(p, revolution_bins, x, missing);

            // Weighting, then the decision; the run's first bin loads the baseline
            hit = 4'd0;
            for (c = 0; c < 4; c++) begin
                sums[c] = weighted_sum(settings, c, x);
            end
            if (p == 0) begin
                for (c = 0; c < 4; c++) begin
                    baseline[c] = {sums[c], 16'd0};
                end
            end else begin
                for (c = 0; c < 4; c++) begin
                    logic signed [37:0] difference;
                    hit[c] = 21'(sums[c]) > 21'(baseline[c][35:16]) + 21'(settings.thresh[c]);
                    difference = $signed({2'b00, sums[c], 16'd0}) - $signed({2'b00, baseline[c]});
                    baseline[c] = 36'($signed({2'b00, baseline[c]}) + (difference >>> settings.base_shift));
                end
            end
            if (hit == 4'd0) begin
                continue;
            end

            // Record of the bin, with the sum of its lowest channel that hit
            c = 0;
            while (!hit[c]) begin
                c++;
            end
            expected = {4'(grid), sums[c], 1'b0, x[0] == 64'd0, missing, hit, 12'(r), 19'(p % revolution_bins)};
            due_bins.push_back(p);
            if (first_filler.exists(r)) begin
                expected[39] = (p >= first_filler[r]);
                damage_known.push_back(!(p + 16 >= first_filler[r] && p < first_filler[r] + 32));
            end else begin
                damage_known.push_back(1);
            end
            due_words.push_back(expected);
        end
    endtask

    // Bins of revolution r, and of the later ones, whose record changes where revolution r uses the settings of
    // revolution copy
    task automatic copy_differences(int grid, longint bin_total, int r, int copy, ref longint due_bins [$],
                                    ref logic [63:0] due_words [$], output int differences, output int later_differences);
        longint other_bins [$];
        logic [63:0] other_words [$];
        bit other_known [$];
        longint revolution_bins;
        int i;
        int j;
        revolution_bins = LINES << grid;
        model_records(grid, bin_total, r, copy, other_bins, other_words, other_known);
        differences = 0;
        later_differences = 0;
        i = 0;
        j = 0;
        while (i < due_bins.size() || j < other_bins.size()) begin
            longint own;
            longint other;
            own = (i < due_bins.size()) ? due_bins[i] : bin_total;
            other = (j < other_bins.size()) ? other_bins[j] : bin_total;
            if (own == other) begin
                if ({due_words[i][63:40], due_words[i][38:0]} != {other_words[j][63:40], other_words[j][38:0]}) begin
                    differences += (own / revolution_bins == r);
                    later_differences += (own / revolution_bins > r);
                end
                i++;
                j++;
            end else begin
                differences += (((own < other) ? own : other) / revolution_bins == r);
                later_differences += (((own < other) ? own : other) / revolution_bins > r);
                if (own < other) begin
                    i++;
                end else begin
                    j++;
                end
            end
        end
    endtask

    // Decide every bin of run 0 below bin_total with its own revolution's settings, and compare the event records
    task automatic check_decisions(int grid, longint bin_total, ref longint due_bins [$], ref logic [63:0] due_words [$],
                                   output longint missing_total, output longint fillers);
        longint revolution_bins;
        bit damage_known [$];
        int i;
        int j;
        int wrong;
        revolution_bins = LINES << grid;
        missing_total = 0;
        fillers = 0;
        wrong = 0;

        // Find each revolution's first filler bin, and count the bins, fillers and missing priors
        first_filler.delete();
        for (longint p = 0; p < bin_total; p++) begin
            int r;
            r = int'(p / revolution_bins);
            if (!beat_values.exists(p)) begin
                fail($sformatf("revolution %0d, bin %0d reached the decision but was not written", r, p % revolution_bins));
                return;
            end
            if (!decided_by_rev.exists(r)) begin
                decided_by_rev[r] = 0;
                fillers_by_rev[r] = 0;
                expected_by_rev[r] = 0;
                matched_by_rev[r] = 0;
                wrong_by_rev[r] = 0;
                lost_by_rev[r] = 0;
                extra_by_rev[r] = 0;
                sums_by_rev[r] = 0;
            end
            decided_by_rev[r]++;
            if (beat_values[p] == 64'd0) begin
                fillers++;
                fillers_by_rev[r]++;
                if (!first_filler.exists(r)) begin
                    first_filler[r] = p;
                end
            end
        end
        for (longint p = 0; p < bin_total; p++) begin
            int r;
            logic [63:0] x [4];
            logic [2:0] missing;
            r = int'(p / revolution_bins);
            bin_inputs(p, revolution_bins, x, missing);
            missing_total += missing[0] + missing[1] + missing[2];
            for (int c = 0; c < 4; c++) begin
                sums_by_rev[r] |= (weighted_sum(revolution_settings[r], c, x) != 20'd0);
            end
        end
        model_records(grid, bin_total, -1, -1, due_bins, due_words, damage_known);
        foreach (due_bins[k]) begin
            expected_by_rev[int'(due_bins[k] / revolution_bins)]++;
        end

        // Compare the records taken with the records due, both in bin order
        i = 0;
        j = 0;
        while (i < record_words[0].size() || j < due_bins.size()) begin
            longint taken;
            longint due;
            logic [63:0] record;
            logic [63:0] x [4];
            logic [2:0] missing;
            string seen;
            string given;
            int r;
            record = (i < record_words[0].size()) ? record_words[0][i] : 64'd0;
            taken = (i < record_words[0].size()) ? longint'(record[30:19]) * revolution_bins + longint'(record[18:0]) : longint'(1) << 62;
            due = (j < due_bins.size()) ? due_bins[j] : longint'(1) << 62;
            if (taken == due && (record == due_words[j] || (!damage_known[j] && {record[63:40], record[38:0]} == {due_words[j][63:40], due_words[j][38:0]}))) begin
                matched_by_rev[int'(due / revolution_bins)]++;
                i++;
                j++;
                continue;
            end

            // Name what was taken and what the bin's own revolution gives
            r = int'(((taken < due) ? taken : due) / revolution_bins);
            given = "";
            if (taken <= due && taken >= bin_total) begin
                seen = $sformatf(": record %h of a bin that did not reach the decision", record);
            end else begin
                bin_inputs((taken < due) ? taken : due, revolution_bins, x, missing);
                if (taken <= due) begin
                    seen = $sformatf("record %h: hit %h, missing %b, filler %0d, damaged %0d, sum %h from %s", record, record[34:31],
                                     record[37:35], record[38], record[39], record[59:40], sum_owner(record, x));
                end else begin
                    seen = "no record";
                end
                if (due <= taken) begin
                    given = $sformatf("; revolution %0d's settings give hit %h, missing %b, damaged %s, sum %h", r, due_words[j][34:31],
                                      due_words[j][37:35], damage_known[j] ? (due_words[j][39] ? "1" : "0") : "either", due_words[j][59:40]);
                end else begin
                    given = $sformatf("; revolution %0d's settings give no hit", r);
                end
                seen = $sformatf(" (%s bin, %s): %s", (x[0] == 64'd0) ? "filler" : "interpolated",
                                 (missing == 3'b000) ? "priors 1 to 3 used" : $sformatf("priors missing %b", missing), seen);
            end
            if (taken == due) begin
                wrong_by_rev[r]++;
                i++;
                j++;
            end else if (taken < due) begin
                extra_by_rev[r]++;
                i++;
            end else begin
                lost_by_rev[r]++;
                j++;
            end
            wrong++;
            if (wrong <= 12) begin
                fail($sformatf("revolution %0d, bin %0d%s%s", r, ((taken < due) ? taken : due) % revolution_bins, seen, given));
            end else begin
                errors++;
            end
        end
    endtask

    // Settings of every revolution against index edges that wait behind a long line. The encoder gives a line every
    // period / 256 samples, with 0.2% jitter, and stops in revolution 3 before line stop_line for stop samples. The
    // long line's bins spread over that stop, and its last bin waits for its samples while lines keep coming and are
    // skipped behind it, so index edges of later revolutions reach the pins and are copied before the first bin of an
    // earlier revolution is decided. Each revolution's random settings are written about 600 core cycles after the
    // index edge before it, far from any copy, and every decided bin must use its own revolution's copy.
    task automatic run_settings_per_revolution(string name, int default_grid, int default_stop_line, int default_stop,
                                               int default_after, int default_waiting);
        localparam int SETTINGS_DELAY = 600;
        localparam int WAIT_MARGIN = 200;
        localparam int MINIMUM_RECORDS = 20;
        int grid;
        int period;
        int stop_line;
        int stop;
        int after;
        int waiting;
        int revolutions;
        int first_edge;
        longint revolution_bins;
        longint missing_total;
        longint fillers;
        longint first_written [int];
        int later_edges [int];
        int affected;
        int affected_due;
        int mismatches;
        longint due_bins [$];
        logic [63:0] due_words [$];
        logic [31:0] words [512];
        logic [31:0] status;
        logic [31:0] bin_count;
        logic [31:0] missing;
        logic [31:0] dropped;
        logic [31:0] write_drops;
        logic [31:0] overflow;
        logic [31:0] index_errors;
        logic [31:0] gaps;
        logic [31:0] sticky;
        if (!$value$plusargs("grid=%d", grid)) grid = default_grid;
        if (!$value$plusargs("period=%d", period)) period = 256 * 8;
        if (!$value$plusargs("stop_line=%d", stop_line)) stop_line = default_stop_line;
        if (!$value$plusargs("stop=%d", stop)) stop = default_stop;
        if (!$value$plusargs("after=%d", after)) after = default_after;
        if (!$value$plusargs("waiting=%d", waiting)) waiting = default_waiting;
        revolutions = 4 + after;
        revolution_bins = LINES << grid;

        // Write corrections of up to 39/256 sample, which the bench adds to the edge times of the bins it checks
        for (int line = 0; line < LINES; line++) begin
            line_corrections[line] = 8'(int'(setting_draw(-1, line, 0, 78)) - 39);
            words[line / 4][8 * (line % 4) +: 8] = line_corrections[line];
        end
        foreach (words[i]) begin
            write_reg(REG_LINE_TABLE + 12'(4 * i), words[i]);
        end
        write_reg(REG_CORR_SHIFT, 32'd0);
        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        write_random_settings(0);
        $display("averager_tb: %s: line table written with corrections of -39 to 39 / 256 sample, settings of revolution 0 written", name);

        // Edges 0 to 16 ns after their samples, a stop in revolution 3, and the encoder stopped after the last revolution
        timed_lag = 1;
        delay_low_ns = 0.0;
        delay_high_ns = 16.0 - 2.0 * CORE_HALF_NS;
        edge_delay = 0.0;
        period_jitter = longint'(period) / 500;
        first_edge = edge_times.size() + 8;
        stall_edge = first_edge + 3 * LINES + stop_line;
        stall_time = 256 * longint'(stop) - longint'(period);
        stop_edge = first_edge + revolutions * LINES;
        start_run(grid, longint'(period), LINES - 8);
        $display("averager_tb: %s: the encoder stops for %0d samples before line %0d of revolution 3 and runs %0d revolutions after it",
                 name, stop, stop_line, after);

        // Write each revolution's settings after the index edge before it
        for (int r = 0; r < revolutions; r++) begin
            wait_edges(first_edge + r * LINES + 1);
            while (core_cycle < index_cycles[r] + SETTINGS_DELAY) begin
                @(posedge clk_core);
            end
            if (r + 1 < revolutions) begin
                write_random_settings(r + 1);
            end
            $display("averager_tb: revolution %0d: index edge at enc_* in core cycle %0d, %s by cycle %0d; %0d bins checked, %0d zero beats, %0d records",
                     r, index_cycles[r], (r + 1 < revolutions) ? $sformatf("settings of revolution %0d written", r + 1) : "last revolution",
                     core_cycle, bins_checked[0], zero_beats[0], records);
        end

        // Let the last line's bins reach the decision and the writer
        wait_edges(stop_edge);
        repeat (300) @(posedge clk_smp);
        wait_core(200);
        report_counts(overflow, index_errors, gaps, sticky);
        read_reg(REG_BIN_COUNT, bin_count);
        read_reg(REG_MISSING_COUNT, missing);
        read_reg(REG_EVT_DROP_COUNT, dropped);
        read_reg(REG_COUNTER + 12'h004, write_drops);
        read_reg(REG_STATUS, status);
        $display("averager_tb: BIN_COUNT %0d, MISSING_COUNT %0d, EVT_DROP_COUNT %0d, WR_DROP_COUNT %0d, STATUS %h, %0d records",
                 bin_count, missing, dropped, write_drops, status, records);

        // Index edges that reached the pins well before each revolution's first bin was written
        for (int r = 0; r < revolutions; r++) begin
            longint key;
            key = longint'(r) * revolution_bins;
            first_written[r] = first_bin_cycles.exists(key) ? first_bin_cycles[key] : -1;
            later_edges[r] = 0;
            for (int later = r + 1; later < revolutions; later++) begin
                if (first_written[r] >= 0 && index_cycles[later] + WAIT_MARGIN < first_written[r]) begin
                    later_edges[r]++;
                end
            end
        end

        // Check every decided bin against its revolution's settings
        check_decisions(grid, longint'(bin_count), due_bins, due_words, missing_total, fillers);
        affected = 0;
        affected_due = 0;
        mismatches = 0;
        for (int r = 0; r < revolutions; r++) begin
            if (!decided_by_rev.exists(r)) begin
                continue;
            end
            mismatches += wrong_by_rev[r] + lost_by_rev[r] + extra_by_rev[r];
            $display("averager_tb: revolution %0d: first bin written at core cycle %0d, %0d later index edges at enc_* before it; %0d bins decided, %0d filler; %0d records due, %0d right, %0d wrong, %0d missing, %0d unexpected%s",
                     r, first_written[r], later_edges[r], decided_by_rev[r], fillers_by_rev[r], expected_by_rev[r], matched_by_rev[r],
                     wrong_by_rev[r], lost_by_rev[r], extra_by_rev[r], sums_by_rev[r] ? "" : ", every sum 0");
        end

        // Each revolution decided after later index edges: every bin checked, and the copy of each of those
        // revolutions would change its records, unless its every sum is 0 and only BASE_SHIFT can show
        for (int r = 0; r < revolutions; r++) begin
            if (!decided_by_rev.exists(r) || later_edges[r] == 0) begin
                continue;
            end
            affected++;
            affected_due += expected_by_rev[r];
            if (decided_by_rev[r] != revolution_bins) begin
                fail($sformatf("revolution %0d, decided after later index edges, has %0d of its %0d bins decided", r, decided_by_rev[r], revolution_bins));
            end
            for (int later = r + 1; later <= r + later_edges[r]; later++) begin
                int differences;
                int later_differences;
                copy_differences(grid, longint'(bin_count), r, later, due_bins, due_words, differences, later_differences);
                $display("averager_tb: revolution %0d with the settings of revolution %0d would change the records of %0d of its bins%s and %0d of later bins",
                         r, later, differences, sums_by_rev[r] ? "" : ", every sum being 0,", later_differences);
                if (sums_by_rev[r] && differences < MINIMUM_RECORDS) begin
                    fail($sformatf("revolution %0d with the settings of revolution %0d changes %0d records, fewer than %0d, so that copy is not tested",
                                   r, later, differences, MINIMUM_RECORDS));
                end
            end
        end
        $display("averager_tb: %s: %0d revolutions decided after a later index edge, %0d records due in them; %0d of %0d decided bins filler; %0d records wrong, missing or unexpected",
                 name, affected, affected_due, fillers, bin_count, mismatches);
        if (affected_due < MINIMUM_RECORDS) begin
            fail($sformatf("%0d records due in the revolutions decided after a later index edge, fewer than %0d", affected_due, MINIMUM_RECORDS));
        end

        // The case: revolutions 4 on decided after the index edges of the next waiting - 1 revolutions
        for (int r = 4; r < 4 + waiting - 1; r++) begin
            if (later_edges[r] < 4 + waiting - 1 - r) begin
                fail($sformatf("revolution %0d's first bin was written at core cycle %0d, not %0d cycles after the index edge of revolution %0d reached enc_* at cycle %0d, so %0d index edges did not wait at once",
                               r, first_written[r], WAIT_MARGIN, 4 + waiting - 1, index_cycles[4 + waiting - 1], waiting));
            end
        end
        if (fillers_by_rev[revolutions - 1] != 0 || fillers_by_rev[revolutions - 2] != 0) begin
            fail($sformatf("the last two revolutions have %0d and %0d filler bins, so the skipped lines did not drain",
                           fillers_by_rev[revolutions - 2], fillers_by_rev[revolutions - 1]));
        end

        // Counters of the run
        if (bin_count != 32'(longint'(revolutions) * revolution_bins)) begin
            fail($sformatf("BIN_COUNT %0d, expected %0d for %0d revolutions", bin_count, longint'(revolutions) * revolution_bins, revolutions));
        end
        if (longint'(missing) != missing_total || longint'(gaps) != fillers) begin
            fail($sformatf("MISSING_COUNT %0d and GAP_COUNT %0d, the decided bins give %0d and %0d", missing, gaps, missing_total, fillers));
        end
        if (dropped != 0 || write_drops != 0 || index_errors != 0) begin
            fail($sformatf("EVT_DROP_COUNT %0d, WR_DROP_COUNT %0d, INDEX_ERROR_COUNT %0d", dropped, write_drops, index_errors));
        end
        if (!status[0] || status[7:4] != 4'(grid) || status[19:8] != 12'(revolutions - 1)) begin
            fail($sformatf("STATUS %h is not running in revolution %0d at G = %0d", status, revolutions - 1, grid));
        end
    endtask

    // Check that the bins of an ended run that reached the decision are the bins written with data, that
    // every event record names one of them, and that zero beats pad the last burst after the last of them
    task automatic check_run_end(int run, string where, inout int bad_runs);
        logic [31:0] decided;
        logic [31:0] gaps;
        longint padded_to;
        longint last_data;
        longint first_zero;
        longint last_record;
        int missing;
        int extra;
        int unpadded;
        read_reg(REG_BIN_COUNT, decided);
        read_reg(REG_GAP_COUNT, gaps);
        padded_to = (longint'(decided) + 15) / 16 * 16;
        last_data = -1;
        first_zero = -1;
        missing = 0;
        extra = 0;
        unpadded = 0;
        for (longint p = 0; p < padded_to + 32; p++) begin
            longint key;
            bit with_data;
            key = (longint'(run) << 32) | p;
            with_data = written.exists(key) && written[key] != 64'd0;
            if (with_data) begin
                last_data = p;
            end else if (written.exists(key) && first_zero < 0) begin
                first_zero = p;
            end
            if (p < longint'(decided) && !with_data) begin
                missing++;
            end
            if (p >= longint'(decided) && with_data) begin
                extra++;
            end
            if (p >= longint'(decided) && p < padded_to && !written.exists(key)) begin
                unpadded++;
            end
        end
        last_record = -1;
        foreach (record_bins[run][k]) begin
            if (record_bins[run][k] > last_record) begin
                last_record = record_bins[run][k];
            end
        end
        $display("averager_tb: %s: BIN_COUNT %0d, written with data up to bin %0d, zero from bin %0d, records up to bin %0d, %0d decided bins without data",
                 where, decided, last_data, first_zero, last_record, missing);
        if (decided == 0) begin
            fail($sformatf("%s: no bin reached the decision, so the run end is not tested", where));
        end
        if (gaps != 0) begin
            fail($sformatf("%s: GAP_COUNT %0d, and a filler bin's zero beat cannot be told from padding", where, gaps));
        end
        if (missing != 0 || extra != 0 || unpadded != 0 || last_record >= longint'(decided)) begin
            bad_runs++;
            fail($sformatf("%s: %0d decided bins without data, %0d undecided bins with data, %0d places of the last burst not padded, last record at bin %0d",
                           where, missing, extra, unpadded, last_record));
        end
    endtask

    // Runs ended by idle at IDLE_TIMEOUT 7 and G = 0, then by CTRL.enable cleared at a random moment at G = 1
    task automatic run_end_bins();
        int bad_runs;
        int lengths [3];
        bad_runs = 0;
        lengths = '{LINES + 200, 5, 9};
        for (int c = 0; c < 4; c++) begin
            write_reg(REG_THRESH + 12'(4 * c), 32'd0);
        end
        write_reg(REG_IDLE_TIMEOUT, 32'd7);
        timed_lag = 1;
        delay_low_ns = 0.0;
        delay_high_ns = 20.0 - 2.0 * CORE_HALF_NS;
        edge_delay = 0.0;
        for (int k = 0; k < 3; k++) begin
            logic [31:0] status;
            write_reg(REG_COUNT_CLEAR, 32'd1);
            // Start 40 lines before the index edge, so that the samples of the run are not those that the
            // FIFO discarded while the encoder's first edge woke the block
            if (k == 0) begin
                start_run(0, 268, LINES - 40);
            end else begin
                resume_spindle(0, 268, LINES - 40);
            end
            wait_edges(runs[write_run].first_edge + lengths[k]);
            spindle_on = 0;
            repeat (300) @(posedge clk_smp);
            read_reg(REG_STATUS, status);
            if (!status[2]) begin
                fail($sformatf("STATUS %h: not idle 300 samples after the encoder stopped", status));
            end
            check_run_end(write_run, $sformatf("idle end after %0d lines", lengths[k]), bad_runs);
        end

        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        write_reg(REG_CTRL, 32'd0);
        write_reg(REG_GRID, 32'd1);
        delay_high_ns = 14.0 - 2.0 * CORE_HALF_NS;
        for (int k = 0; k < 40; k++) begin
            write_reg(REG_COUNT_CLEAR, 32'd1);
            write_reg(REG_CTRL, 32'd1);
            resume_spindle(1, longint'(draw(8 * 256, 14 * 256)), LINES - 4);
            wait_edges(runs[write_run].first_edge + int'(draw(4, 150)));
            wait_core(int'(draw(0, 12)));
            write_reg(REG_CTRL, 32'd0);
            spindle_on = 0;
            wait_core(400);
            check_run_end(write_run, $sformatf("enable cleared, run %0d of 40, line period %0.3f samples", k + 1, real'(line_period) / 256.0), bad_runs);
        end
        $display("averager_tb: run end: %0d of 43 runs with decided bins that were not written at their place", bad_runs);
    endtask

    // Wait until the encoder is well inside a revolution, away from both index edges
    task automatic wait_mid_revolution();
        while (enc_line < 300 || enc_line > LINES - 600) begin
            @(posedge clk_core);
        end
    endtask

    // Register the run that the next index edge starts, at its grid's line period; the run that ends
    // there keeps the write requests until the new run's first burst
    task automatic next_run_at_index(int grid, logic [7:0] base);
        runs.push_back('{first_edge: edge_times.size() + (LINES - enc_line) % LINES, grid: grid, sample_epoch: epoch, base: base});
        next_write_run = runs.size() - 1;
        index_period = PERIOD_AT_90_PERCENT << grid;
        wait_edges(runs[runs.size() - 1].first_edge + 1);
        $display("averager_tb: run %0d starts at G = %0d, base %h00_0000, at edge %0d, %0d core cycles in",
                 runs.size() - 1, grid, base, runs[runs.size() - 1].first_edge, core_cycle);
    endtask

    // Arm a run at a new base while the spindle turns
    task automatic arm_run(int grid, logic [7:0] base);
        wait_mid_revolution();
        write_reg(REG_DRAM_BASE, {base, 24'd0});
        write_reg(REG_GRID, 32'(grid));
        write_reg(REG_CTRL, 32'd1);
        next_run_at_index(grid, base);
    endtask

    // Stall the write data port on half of the cycles, then pulse rst_cfg_n for 16 clk_cfg cycles at a
    // random phase of clk_core, and let the ended run's bursts drain
    task automatic cfg_reset_behind_stall();
        logic [63:0] draw;
        int lead;
        longint beats_before;
        draw = mix(64'(seed) ^ 64'(core_cycle) ^ 64'h5747_A11);
        lead = 30 + int'(draw[15:0] % 16'd61);
        beats_before = beats_taken;
        wr_stall = 1;
        wait_core(lead);
        #(real'(draw[31:16] % 16'd90) / 100.0 * 2.0 * CORE_HALF_NS);
        rst_cfg_n = 1'b0;
        repeat (16) @(posedge clk_cfg);
        rst_cfg_n = 1'b1;
        wait_core(100);
        wr_stall = 0;
        wait_core(300);
        $display("averager_tb: rst_cfg_n pulsed in run %0d after %0d stalled cycles, %0d beats since the stall, %0d bursts waiting",
                 write_run, lead, beats_taken - beats_before, bursts.size());
        if (bursts.size() != 0 || dram_wr_req_valid) begin
            fail("the write port has not drained 300 cycles after the register reset");
        end
    endtask

    // Print each run's requests and bins
    task automatic report_runs(int first, int last);
        for (int run = first; run <= last; run++) begin
            $display("averager_tb: run %0d, G = %0d, base %h00_0000: %0d write requests, %0d read requests, %0d bins checked, %0d zero beats",
                     run, runs[run].grid, runs[run].base, write_requests[run], read_requests[run], bins_checked[run], zero_beats[run]);
        end
        $display("averager_tb: %0d write and %0d read requests outside their run's base, %0d requests outside any run",
                 wrong_base_writes, wrong_base_reads, unowned_requests);
    endtask

    // Runs at several bases ended by rst_cfg_n behind a stalled write port, and DRAM_BASE writes in mid-run
    // followed by grid changes that start the next runs at the new bases
    task automatic run_base_cfg_reset();
        start_base = 8'hDA;
        write_reg(REG_DRAM_BASE, {start_base, 24'd0});
        start_run(0, PERIOD_AT_90_PERCENT, LINES - 8);

        // Two runs ended by the register reset in revolution 1, while reads are out
        wait_edges(runs[0].first_edge + LINES + 700);
        cfg_reset_behind_stall();
        arm_run(1, 8'h5C);
        wait_edges(runs[1].first_edge + LINES + 700);
        cfg_reset_behind_stall();

        // A base write in mid-run takes effect at the next run, which a grid change starts
        arm_run(2, 8'h81);
        wait_edges(runs[2].first_edge + LINES + 300);
        write_reg(REG_DRAM_BASE, 32'h3C00_0000);
        $display("averager_tb: DRAM_BASE written as 3c00_0000 in revolution 1 of run 2");
        wait_mid_revolution();
        write_reg(REG_GRID, 32'd5);
        next_run_at_index(5, 8'h3C);

        // Send the index edge 20 samples ahead of its samples, so that at G = 5 the next run starts while
        // the last burst of the revolution has not begun; that burst must keep the base of its own run
        wait_edges(runs[3].first_edge + 300);
        write_reg(REG_DRAM_BASE, 32'h4700_0000);
        wait_mid_revolution();
        write_reg(REG_GRID, 32'd0);
        index_lead = 20;
        next_run_at_index(0, 8'h47);
        index_lead = 0;

        // The last run ends by the register reset too
        wait_edges(runs[4].first_edge + LINES + 700);
        cfg_reset_behind_stall();
        report_runs(0, 4);
        for (int run = 0; run < 5; run++) begin
            if (write_requests[run] < 100 || read_requests[run] < 100 || bins_checked[run] < 1000) begin
                fail($sformatf("run %0d has too few requests or bins to test its base", run));
            end
        end
    endtask

    // GRID written to 0, 1 and 2 in turn, each away from an index edge, with read returns 1 to 300 cycles late
    task automatic run_grid_change_staging();
        int grid;
        longint expected_bins;
        read_latency_max = 300;
        returns_at_index = 1;
        $display("averager_tb: returns 1 to %0d cycles after their request, gathered after each index edge", read_latency_max);
        start_run(0, PERIOD_AT_90_PERCENT, LINES - 8);

        // Change the grid in revolution 0 of each run, so that every return out at the index edge is for
        // slot 1, whose staging is then often full
        for (int step = 1; step < RUNS_OF_GRID_TEST; step++) begin
            grid = step % 3;
            wait_edges(runs[step - 1].first_edge + 300);
            wait_mid_revolution();
            write_reg(REG_GRID, 32'(grid));
            next_run_at_index(grid, DRAM_BASE);
        end
        wait_edges(runs[RUNS_OF_GRID_TEST - 1].first_edge + LINES + 300);
        write_reg(REG_CTRL, 32'd0);
        wait_core(2000);
        report_runs(0, RUNS_OF_GRID_TEST - 1);

        // Every run that a grid change ended has each bin of its lines written
        for (int run = 0; run < RUNS_OF_GRID_TEST - 1; run++) begin
            expected_bins = longint'(runs[run + 1].first_edge - runs[run].first_edge) << runs[run].grid;
            if (bins_checked[run] != expected_bins) begin
                fail($sformatf("run %0d has %0d of its %0d bins written", run, bins_checked[run], expected_bins));
            end
        end
        if (bins_checked[RUNS_OF_GRID_TEST - 1] < LINES) begin
            fail($sformatf("the last run has only %0d bins written", bins_checked[RUNS_OF_GRID_TEST - 1]));
        end
    endtask

    // STICKY bit 5 as the collision row defines it: the clear acts once, so a filler bin counted in the clear's
    // first core cycle or later leaves the bit set. The resampler's count event and clear input, and the register
    // slave's read decision, are read at the falling edge of clk_core for the rising edge that follows.
    localparam logic [9:0] STICKY_WORD = 10'h00D;

    bit           gap_watch;
    bit           gap_model;
    bit           gap_clear_last;
    longint       gap_fillers;
    longint       gap_last_filler;
    bit           access_cleared;
    bit           access_first_filler;
    bit           access_later_filler;
    bit           access_set_before;
    bit           access_captured;
    bit           access_expected;
    longint       access_quiet;

    always @(negedge clk_core) begin
        if (gap_watch) begin
            bit filler;
            bit clear;
            bit first;
            filler = u_dut.u_resampler.filler_taken;
            clear = u_dut.u_resampler.gap_sticky_clear;
            first = clear && !gap_clear_last;

            // Take the read value at the clk_cfg edge that loads it, before this edge's filler bin
            if (!clk_cfg && u_dut.u_cfg_regs.read_start && u_dut.u_cfg_regs.read_word == STICKY_WORD
                && access_cleared && !access_captured) begin
                access_captured = 1;
                access_expected = gap_model;
            end else if (first) begin
                access_cleared = 1;
                access_first_filler = filler;
                access_set_before = gap_model;
                access_quiet = core_cycle - gap_last_filler;
            end else if (access_cleared && !access_captured && filler) begin
                access_later_filler = 1;
            end

            if (filler) begin
                gap_fillers++;
                gap_last_filler = core_cycle;
            end
            gap_model = filler | (gap_model & !first);
            gap_clear_last = clear;
        end
    end

    // Offer a write of 1 to STICKY bit 5 and a read of STICKY together. The slave performs the write first,
    // so the read returns the bit a few core cycles after the clear.
    task automatic clear_and_read_sticky(output logic [31:0] data);
        int cycles;
        bit write_done;
        bit read_done;
        axi_awaddr <= REG_STICKY;
        axi_wdata <= 32'h0000_0020;
        axi_wstrb <= 4'hF;
        axi_awvalid <= 1'b1;
        axi_wvalid <= 1'b1;
        axi_araddr <= REG_STICKY;
        axi_arvalid <= 1'b1;
        write_done = 0;
        read_done = 0;
        data = 'x;
        for (cycles = 0; cycles < TIMEOUT_CYCLES && !read_done; cycles++) begin
            @(posedge clk_cfg);
            if (axi_awvalid && axi_awready) begin
                axi_awvalid <= 1'b0;
                axi_wvalid <= 1'b0;
            end
            if (axi_arvalid && axi_arready) begin
                axi_arvalid <= 1'b0;
            end
            if (axi_bvalid && axi_bready) begin
                write_done = 1;
                if (axi_bresp !== OKAY) begin
                    fail($sformatf("STICKY write answered %b", axi_bresp));
                end
            end
            if (axi_rvalid && axi_rready) begin
                read_done = 1;
                data = axi_rdata;
                if (axi_rresp !== OKAY) begin
                    fail($sformatf("STICKY read answered %b", axi_rresp));
                end
            end
        end
        if (!write_done || !read_done) begin
            fail($sformatf("STICKY write and read incomplete after %0d cycles (write %0d, read %0d)", cycles, write_done, read_done));
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            axi_arvalid <= 1'b0;
            @(posedge clk_cfg);
        end
    endtask

    // Pause the receiver for 5 to 40 samples every 100 to 400 samples while the test runs
    task automatic pause_receiver();
        while (gap_watch) begin
            repeat (draw(100, 400)) @(posedge clk_smp);
            adc_on = 0;
            repeat (draw(5, 40)) @(posedge clk_smp);
            adc_on = 1;
        end
    endtask

    // STICKY bit 5 cleared many times while filler bins come at irregular cycles of a run at G = 0. A line
    // every 4 to 14 lines has a correction of -127/256 << 2 samples, so its bin lies behind the previous
    // line's and is a filler bin, while its edge stays within the lag bound. The run's bins are not checked
    // against the bench's edge times, which leave the corrections out.
    task automatic run_sticky_clear();
        localparam int ACCESSES = 1000;
        logic [31:0] words [512];
        logic [31:0] value;
        logic [31:0] gaps;
        logic [31:0] lost;
        logic [31:0] status;
        int corrected;
        int coincidences;
        int decisive;
        int set_after;
        int cleared;
        int unjudged;
        int wrong;
        write_reg(REG_IDLE_TIMEOUT, 32'd0);
        write_reg(REG_CORR_SHIFT, 32'd2);

        // Write the corrections, away from the index edge
        foreach (words[i]) begin
            words[i] = 32'd0;
        end
        corrected = 0;
        for (int line = 8; line < LINES - 16; line += int'(draw(4, 14))) begin
            words[line / 4][8 * (line % 4) +: 8] = -8'sd127;
            corrected++;
        end
        foreach (words[i]) begin
            if (words[i] != 32'd0) begin
                write_reg(REG_LINE_TABLE + 12'(4 * i), words[i]);
            end
        end
        $display("averager_tb: %0d of %0d lines corrected by -1.98 samples, CORR_SHIFT 2", corrected, LINES);

        // Start the run, with the model following the bit from here
        gap_watch = 1;
        write_reg(REG_GRID, 32'd0);
        write_reg(REG_CTRL, 32'd1);
        line_period = PERIOD_AT_90_PERCENT;
        enc_line = LINES - 8;
        next_time = 256 * 6 + 93;
        adc_on = 1;
        spindle_on = 1;
        wait_edges(8 + 40);
        read_reg(REG_STATUS, status);
        if (!status[0]) begin
            fail($sformatf("STATUS %h: no run after the index edge", status));
        end
        fork
            pause_receiver();
        join_none

        coincidences = 0;
        decisive = 0;
        set_after = 0;
        cleared = 0;
        unjudged = 0;
        wrong = 0;
        for (int k = 0; k < ACCESSES; k++) begin
            wait_core(int'(draw(0, 9)));
            access_cleared = 0;
            access_first_filler = 0;
            access_later_filler = 0;
            access_set_before = 0;
            access_captured = 0;
            access_expected = 0;
            clear_and_read_sticky(value);
            if (value[4:0] != 5'd0) begin
                fail($sformatf("access %0d: STICKY %h has a bit other than 5 set", k, value));
            end
            if (!access_cleared || !access_captured) begin
                fail($sformatf("access %0d: the clear or the read was not seen (clear %0d, read %0d)", k, access_cleared, access_captured));
            end else if (access_first_filler || access_later_filler) begin
                // Set: a filler bin in the clear's first core cycle or later
                if (access_first_filler) coincidences++;
                if (access_first_filler && !access_later_filler) decisive++;
                if (!access_first_filler) set_after++;
                if (!value[5]) begin
                    wrong++;
                    fail($sformatf("access %0d: STICKY %h, bit 5 clear after a filler bin %s", k, value,
                                   access_first_filler ? (access_later_filler ? "in the clear's first core cycle and later" : "in the clear's first core cycle only")
                                                       : "after the clear's first core cycle"));
                end
            end else if (access_quiet > 2) begin
                // Clear: no filler bin from the core cycle before the write's clk_cfg cycle on
                if (access_set_before) cleared++;
                if (value[5]) begin
                    wrong++;
                    fail($sformatf("access %0d: STICKY %h, bit 5 set with no filler bin for %0d core cycles up to the clear", k, value, access_quiet));
                end
            end else begin
                unjudged++;
            end
            if ((k + 1) % 200 == 0) begin
                $display("averager_tb: %0d accesses: %0d coincidences, %0d with no later filler bin, %0d set after the clear, %0d cleared, %0d wrong",
                         k + 1, coincidences, decisive, set_after, cleared, wrong);
            end
        end

        // End the run, so that no filler bin comes while the count is read, which must match the events seen
        write_reg(REG_CTRL, 32'd0);
        wait_core(200);
        read_reg(REG_GAP_COUNT, gaps);
        read_reg(REG_SMP_OVERFLOW_COUNT, lost);
        gap_watch = 0;
        adc_on = 1;
        $display("averager_tb: sticky clear: %0d accesses, %0d filler bins seen, GAP_COUNT %0d, SMP_OVERFLOW_COUNT %0d",
                 ACCESSES, gap_fillers, gaps, lost);
        if (lost != 0) begin
            fail($sformatf("SMP_OVERFLOW_COUNT reads %0d, so samples were lost with every edge within the lag bound", lost));
        end
        $display("averager_tb: sticky clear: %0d coincidences (filler bin in the clear's first core cycle), %0d of them with no later filler bin before the read",
                 coincidences, decisive);
        $display("averager_tb: sticky clear: %0d set by a later filler bin, %0d cleared from set, %0d not judged (filler bin just before the write), %0d wrong",
                 set_after, cleared, unjudged, wrong);
        if (longint'(gaps) != gap_fillers) begin
            fail($sformatf("GAP_COUNT %0d differs from the %0d filler bins seen at the resampler", gaps, gap_fillers));
        end
        if (coincidences == 0 || decisive == 0) begin
            fail("no filler bin met the clear's first core cycle alone, so the collision row is not tested");
        end
        if (cleared == 0) begin
            fail("no set bit was cleared, so the clear is not tested");
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "drop_clear";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        $display("averager_tb: test %s, seed %0d", test, seed);
        errors = 0;
        core_cycle = 0;
        epoch = 0;
        adc_on = 0;
        adc_limit = '1;
        sample_base = 16'h1000;
        sample_span = 16'hC000;
        spindle_on = 0;
        edge_lag = 1;
        hold_index = -1;
        index_lead = 0;
        stall_edge = -1;
        stall_time = 0;
        stop_edge = -1;
        timed_lag = 0;
        pause_edge = -1;
        period_jitter = 0;
        counted_line = 0;
        foreach (line_corrections[line]) begin
            line_corrections[line] = 8'sd0;
        end
        verbose = $test$plusargs("verbose");
        copy_seen = 0;
        copies_taken = 0;
        draws = 0;
        wrong_bins = 0;
        start_base = DRAM_BASE;
        next_write_run = -1;
        read_run = -1;
        read_latency_max = 0;
        returns_at_index = 0;
        read_number = 0;
        wr_stall = 0;
        index_period = 0;
        gap_watch = 0;
        gap_model = 0;
        gap_clear_last = 0;
        gap_fillers = 0;
        gap_last_filler = 0;
        wrong_base_writes = 0;
        wrong_base_reads = 0;
        unowned_requests = 0;
        host_ready = 1;
        write_run = -1;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b1;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b1;
        enc_valid = 1'b0;
        enc_index = 1'b0;
        enc_time = '0;
        power_on();

        if (test == "drop_clear") begin
            run_drop_clear();
        end else if (test == "sample_reset") begin
            run_sample_reset();
        end else if (test == "enable_stop") begin
            run_enable_stop();
        end else if (test == "settings_copy") begin
            run_settings_copy();
        end else if (test == "long_line") begin
            run_long_line();
        end else if (test == "reset_period") begin
            run_reset_period();
        end else if (test == "idle_edge") begin
            run_idle_edge();
        end else if (test == "slow_run") begin
            run_slow();
        end else if (test == "pause_run") begin
            run_pause();
        end else if (test == "run_end_bins") begin
            run_end_bins();
        end else if (test == "base_cfg_reset") begin
            run_base_cfg_reset();
        end else if (test == "grid_change_staging") begin
            run_grid_change_staging();
        end else if (test == "sticky_clear") begin
            run_sticky_clear();
        end else if (test == "skip_drain") begin
            run_skip_drain();
        end else if (test == "skip_index_marks") begin
            run_skip_index_marks();
        end else if (test == "settings_index_line") begin
            run_settings_per_revolution("settings index line", 1, 2046, 36700, 5, 2);
        end else if (test == "settings_waiting_marks") begin
            run_settings_per_revolution("settings waiting marks", 2, 900, 65000, 9, 3);
        end else begin
            fail($sformatf("unknown test %s", test));
        end

        if (wrong_bins > 10) begin
            $display("averager_tb: %0d bins in all were written with a wrong value", wrong_bins);
        end
        if (errors == 0) begin
            $display("averager_tb: PASS");
        end else begin
            $display("averager_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "averager_tb: watchdog");
    end

endmodule
