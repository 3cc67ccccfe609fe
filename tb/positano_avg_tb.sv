// Positano-AVG testbench

`timescale 1ns/1ps

module positano_avg_tb;
  import positano_avg_model::*;

  localparam int SAMPLE_SLOTS = 1 << 20;
  localparam logic [63:0] POISON = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int VALID = 0;
  localparam int MISSING = 1;
  localparam int AMBIGUOUS = 2;
  localparam int DATA_NORMAL = 0;
  localparam int DATA_FLAG = 1;
  localparam int DATA_FULL = 2;

  // Options
  bit trace;
  string test_name;
  int unsigned seed;
  real core_period;
  real smp_period;
  longint watchdog_cycles;

  // Clocks, resets and ports
  logic clk_core;
  logic clk_cfg;
  logic clk_smp;
  logic scan_clk;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_cfg_n;

  logic adc_valid;
  logic [63:0] adc_data;
  logic enc_valid;
  logic enc_index;
  logic [31:0] enc_time;
  logic dram_rd_req_valid;
  logic dram_rd_req_ready;
  logic [31:0] dram_rd_req_addr;
  logic dram_rd_ret_valid;
  logic dram_rd_ret_ready;
  logic [255:0] dram_rd_ret_data;
  logic dram_wr_req_valid;
  logic dram_wr_req_ready;
  logic [31:0] dram_wr_req_addr;
  logic dram_wr_dat_valid;
  logic dram_wr_dat_ready;
  logic [63:0] dram_wr_dat_data;
  logic evt_valid;
  logic evt_ready;
  logic [63:0] evt_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  positano_avg dut (
    .clk_core(clk_core),
    .clk_smp(clk_smp),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_cfg_n(rst_cfg_n),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .enc_valid(enc_valid),
    .enc_index(enc_index),
    .enc_time(enc_time),
    .dram_rd_req_valid(dram_rd_req_valid),
    .dram_rd_req_ready(dram_rd_req_ready),
    .dram_rd_req_addr(dram_rd_req_addr),
    .dram_rd_ret_valid(dram_rd_ret_valid),
    .dram_rd_ret_ready(dram_rd_ret_ready),
    .dram_rd_ret_data(dram_rd_ret_data),
    .dram_wr_req_valid(dram_wr_req_valid),
    .dram_wr_req_ready(dram_wr_req_ready),
    .dram_wr_req_addr(dram_wr_req_addr),
    .dram_wr_dat_valid(dram_wr_dat_valid),
    .dram_wr_dat_ready(dram_wr_dat_ready),
    .dram_wr_dat_data(dram_wr_dat_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // DRAM controller
  int dram_latency;
  int dram_read_ready;
  int dram_return_gap;
  int dram_write_hold;
  int dram_data_period;
  int dram_data_low;
  int dram_stall;
  logic [31:0] dram_seed;

  dram_port_model u_dram (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rd_req_valid(dram_rd_req_valid),
    .rd_req_ready(dram_rd_req_ready),
    .rd_req_addr(dram_rd_req_addr),
    .rd_ret_valid(dram_rd_ret_valid),
    .rd_ret_ready(dram_rd_ret_ready),
    .rd_ret_data(dram_rd_ret_data),
    .wr_req_valid(dram_wr_req_valid),
    .wr_req_ready(dram_wr_req_ready),
    .wr_req_addr(dram_wr_req_addr),
    .wr_dat_valid(dram_wr_dat_valid),
    .wr_dat_ready(dram_wr_dat_ready),
    .wr_dat_data(dram_wr_dat_data),
    .read_latency(dram_latency),
    .read_ready_percent(dram_read_ready),
    .return_gap_percent(dram_return_gap),
    .write_request_hold(dram_write_hold),
    .write_data_period(dram_data_period),
    .write_data_low(dram_data_low),
    .stall(dram_stall),
    .seed(dram_seed)
  );

  // Reporting
  int failures;
  longint core_cycle;

  function automatic void fail(string text);
    if (failures >= 20) return;
    failures++;
    $display("BENCH FAIL: %s (%0.1f ns, cycle %0d)", text, $realtime, core_cycle);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // Hash and random numbers
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  logic [63:0] draw_state;
  logic [63:0] noise_state;

  function automatic int draw(int range);
    draw_state = mix(draw_state);
    return int'(draw_state[31:0] % 32'(range));
  endfunction

  function automatic logic [63:0] noise();
    noise_state = mix(noise_state);
    return noise_state;
  endfunction

  // Clocks
  task automatic drive_core_clocks();
    realtime start;
    longint half;
    start = $realtime;
    half = 0;
    forever begin
      half++;
      #(start + real'(half) * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
      if (clk_core) clk_cfg = ~clk_cfg;
    end
  endtask

  task automatic drive_sample_clock();
    realtime next;
    next = $realtime + 1.37;
    forever begin
      #(next - $realtime);
      clk_smp = ~clk_smp;
      next += smp_period / 2.0;
    end
  endtask

  // In test mode scan_clk follows clk_cfg while passed, so that the AXI master serves the cfg domain
  bit scan_follow;
  bit scan_pass;

  task automatic drive_scan_clock();
    forever begin
      #20.0;
      if (!scan_follow) scan_clk = ~scan_clk;
    end
  endtask

  always @(clk_cfg) if (scan_follow) scan_clk = clk_cfg & scan_pass;

  // Register view of the bench
  RegisterFile regs;
  bit core_enabled;
  longint enable_cycle;
  longint setting_cycle;

  // Samples
  logic [63:0] sample_mem [SAMPLE_SLOTS];
  int unsigned smp_count;
  int unsigned adc_stop_at;
  int adc_percent;
  int data_mode;
  logic [63:0] data_salt;
  int ramp_start;
  int smp_since_release;
  int adc_pause_rate;
  int adc_pause_left;
  realtime sent_at [64];

  function automatic int span(logic [15:0] bits, int low, int width);
    return low + int'(bits) % width;
  endfunction

  function automatic logic [63:0] sample_value(int unsigned s);
    logic [63:0] h;
    logic [63:0] value;
    int top;
    if (data_mode == DATA_FULL) return 64'hFFFF_FFFF_FFFF_FFFF;
    h = mix({32'(s), 32'h0} ^ data_salt);
    value[15:0] = 16'(span(h[15:0], 8192, 40000));
    value[31:16] = h[31:16];
    if (data_mode == DATA_FLAG) begin
      value[47:32] = 16'(span(h[47:32], 8192, 32000));
      top = span(h[63:48], 50000, 15536);
      if (ramp_start >= 0 && int'(s) >= ramp_start - 2 && int'(s) <= ramp_start + 14)
        top = (int'(s) - ramp_start + 2) * 4096 > 65535 ? 65535 : (int'(s) - ramp_start + 2) * 4096;
      value[63:48] = 16'(top);
    end
    else begin
      value[47:32] = 16'(span(h[47:32], 8192, 49152));
      value[63:48] = 16'(span(h[63:48], 4096, 57344));
    end
    return value;
  endfunction

  function automatic logic [63:0] stored_sample(int s);
    return sample_mem[s % SAMPLE_SLOTS];
  endfunction

  // Sample driver, also the ADC receiver's count
  // Inputs are driven from always blocks only: the simulator lets a design
  // see a non-blocking assignment from a suspended task at the same edge.
  always @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      smp_since_release = 0;
      smp_count = 0;
      adc_valid <= 1'b1;
      adc_data <= POISON;
    end
    else begin
      smp_since_release++;
      // The block takes no sample at the first three edges after the reset pin rises
      if (smp_since_release <= 2) begin
        adc_valid <= 1'b1;
        adc_data <= POISON;
      end
      else if (smp_count >= adc_stop_at || adc_pause_left > 0 || (adc_percent < 100 && draw(100) >= adc_percent)) begin
        if (adc_pause_left > 0) adc_pause_left--;
        adc_valid <= 1'b0;
        adc_data <= noise();
      end
      else begin
        logic [63:0] value;
        value = sample_value(smp_count);
        sample_mem[smp_count % SAMPLE_SLOTS] = value;
        sent_at[smp_count % 64] = $realtime;
        adc_valid <= 1'b1;
        adc_data <= value;
        smp_count++;
        // Start a pause of the receiver now and then, long enough for the FIFO to run empty
        if (adc_pause_rate > 0 && draw(1000) < adc_pause_rate) adc_pause_left = 4 + draw(21);
      end
    end
  end

  // Spindle and encoder
  bit spindle_on;
  longint spindle_time;
  longint line_step;
  int enc_line;
  longint edge_number;
  int edge_lag;
  int edge_jitter;
  logic [63:0] jitter_salt;
  int core_since_release;
  bit idle_expected;
  int edge_parity;
  longint last_edge_cycle;

  function automatic int jitter_of(longint number);
    logic [63:0] h;
    if (edge_jitter == 0) return 0;
    h = mix(64'(number) ^ jitter_salt);
    return int'(h[15:0] % 16'(2 * edge_jitter + 1)) - edge_jitter;
  endfunction

  function automatic logic [31:0] edge_value(longint edge_time, longint number);
    return 32'((edge_time >>> 24) + longint'(jitter_of(number)));
  endfunction

  Interpolator interp;

  // Runs
  class RunRecord;
    int index;
    int grid;
    int n;
    logic [7:0] base;
    settings_t copies [$];
    bin_t bin_list [$];
    bit ended;
    bit truncated;
    bit index_error_end;
    bit final_writes;
    bit speculative;
    bit seen;
    bit void_run;
    bit counts_void;
    int p_end;
    longint start_cycle;
    longint end_cycle;
    int next_burst;
    int burst_status [$];
    int burst_beats [$];
    logic [63:0] wdata [$];
    bit read_early [int];
    int wr_front;
    int wr_drops;
    int first_drop [int];
    int first_zero [int];
    int walk_q;
    int walk_d;
    int ret_front [int];
    int group_flag [int];
    logic [63:0] x0 [$];
    bit rev_damaged [int];
    Decision decision;
    bit checked;
    bit tail_lost;
    longint bin_count;
    longint missing_count;
    longint gap_count;
    longint evt_drops;
    longint lost_samples;
    longint records;
    bit in_filler;
    int filler_lost;
    int filler_cover;
    int good_before;
    longint lost_slack;
    longint checkpoint_cycle [$];
    int checkpoint_size [$];
    int p_guard;
    int filler_from;
    int filler_to;
    int drop_from;
    int drop_to;
    int prior_from;
    int prior_to;

    function new(int index_value, int grid_value, logic [7:0] base_value);
      index = index_value;
      grid = grid_value;
      n = bins_per_revolution(grid_value);
      base = base_value;
      ended = 0;
      truncated = 0;
      index_error_end = 0;
      final_writes = 0;
      speculative = 0;
      seen = 0;
      void_run = 0;
      counts_void = 0;
      p_end = 0;
      next_burst = 0;
      wr_front = 0;
      wr_drops = 0;
      walk_q = n;
      walk_d = 1;
      decision = new();
      checked = 0;
      tail_lost = 0;
      bin_count = 0;
      missing_count = 0;
      gap_count = 0;
      evt_drops = 0;
      lost_samples = 0;
      lost_slack = 0;
      good_before = -4;
      p_guard = 0;
      records = 0;
      in_filler = 0;
      filler_from = NEVER;
      filler_to = NEVER;
      drop_from = NEVER;
      drop_to = NEVER;
      prior_from = NEVER;
      prior_to = NEVER;
    endfunction

    function void grow(int burst);
      while (burst_status.size() <= burst) begin
        burst_status.push_back(0);
        burst_beats.push_back(0);
        for (int j = 0; j < BURST_BINS; j++) wdata.push_back(64'd0);
      end
    endfunction

    function int status(int burst);
      if (burst < burst_status.size() && burst_status[burst] != 0) return burst_status[burst];
      if (BURST_BINS * burst < wr_front) return 3;
      return 0;
    endfunction

    function bit beat_seen(int p);
      int burst;
      burst = p / BURST_BINS;
      return burst < burst_beats.size() && burst_beats[burst] > p % BURST_BINS;
    endfunction

    function logic [31:0] walk_address();
      int target;
      target = walk_q - walk_d * n;
      return dram_address(base, target / n, target % n);
    endfunction

    // No read can follow once the walk is past every bin of the ended run and the lead
    function bit reads_over();
      return ended && walk_q >= bin_list.size() + PREFETCH_LEAD + 2 * GROUP_BINS;
    endfunction

    function void walk_advance();
      walk_d++;
      if (walk_d > 3 || walk_d > walk_q / n) begin
        walk_q += GROUP_BINS;
        walk_d = 1;
      end
    endfunction

    function int damage_start(int rev);
      int first;
      first = NEVER;
      if (first_drop.exists(rev)) first = first_drop[rev];
      if (first_zero.exists(rev) && first_zero[rev] < first) first = first_zero[rev];
      return first;
    endfunction
  endclass

  RunRecord runs [$];
  int write_run;
  int read_run;
  int check_index;

  typedef struct {
    int run;
    int d;
    int q;
  } read_t;

  typedef struct {
    int run;
    int burst;
  } burst_t;

  typedef struct {
    longint cycle;
    logic [63:0] data;
  } event_t;

  read_t outstanding [$];
  int return_beat;
  burst_t beat_queue [$];
  int beat_index;
  event_t event_queue [$];

  // Host side of the event stream
  int evt_ready_mode;
  int evt_low_percent;

  // Test options for the checker
  bit lead_check;
  longint records_sent;
  longint records_taken;
  longint first_gap_expected;
  bit monitors_on;
  int event_settle;
  int write_ready_run;
  int ret_ready_low;

  // Expected counters
  longint expected_count [COUNTERS];
  longint count_slack [COUNTERS];
  bit count_unknown [COUNTERS];
  logic [5:0] expected_sticky;
  logic [5:0] sticky_unknown;

  function automatic RunRecord current_run();
    if (runs.size() == 0) return null;
    return runs[runs.size() - 1];
  endfunction

  // Model run state
  function automatic void end_model_run(bit truncated);
    RunRecord run;
    run = current_run();
    interp.end_run();
    if (run == null) return;
    if (run.ended) return;
    run.ended = 1;
    run.truncated = truncated;
    run.end_cycle = core_cycle;
    foreach (run.checkpoint_cycle[i])
      if (run.checkpoint_cycle[i] <= core_cycle - 400) run.p_guard = run.checkpoint_size[i];
    if (!truncated) run.p_end = run.bin_list.size();
    try_finalize(run);
  endfunction

  function automatic void try_finalize(RunRecord run);
    int last;
    if (!run.ended || run.truncated || run.final_writes) return;
    if (run.p_end == 0) begin
      run.final_writes = 1;
      return;
    end
    last = (run.p_end - 1) / BURST_BINS;
    if (run.status(last) == 2 || run.status(last) == 3) run.final_writes = 1;
  endfunction

  // Close a run that ended at a point the bench cannot predict
  function automatic void finalize_truncated(RunRecord run);
    int last;
    if (run == null || run.final_writes) return;
    run.final_writes = 1;
    last = BURST_BINS * run.next_burst - 1;
    while (last >= 0 && (!run.beat_seen(last) || run.wdata[last] == 64'd0)) last--;
    run.p_end = last + 1;
    if (run.p_end > run.bin_list.size()) begin
      fail($sformatf("run %0d wrote %0d bin_list, more than its edges give (%0d)", run.index, run.p_end, run.bin_list.size()));
      run.p_end = run.bin_list.size();
    end
    if (run.speculative && !run.seen) run.void_run = 1;
    if (!run.void_run && !run.counts_void && run.p_end < run.p_guard)
      fail($sformatf("run %0d was cut off after %0d bins, but its edges gave %0d bins 400 cycles before", run.index, run.p_end, run.p_guard));
  endfunction

  function automatic void new_model_run(bit speculative);
    RunRecord run;
    run = new(runs.size(), interp.grid, regs.dram_base[31:24]);
    run.start_cycle = core_cycle;
    run.speculative = speculative;
    run.copies.push_back(interp.copies[0]);
    runs.push_back(run);
    note($sformatf("run %0d starts: G = %0d, %0d bins per revolution%s", run.index, run.grid, run.n, speculative ? " (if the index error edge starts one)" : ""));
  endfunction

  // Feed one edge that the core takes to the model
  function automatic void edge_taken(logic [31:0] value, bit index);
    RunRecord run;
    int revolution_before;
    // The block takes an edge from the fourth rising edge after the reset pin rises
    if (index && (!rst_core_n || core_since_release < 10)) fail("bench: an index edge fell within ten cycles of a core reset");
    if (!rst_core_n || core_since_release < 3) return;
    if (index && core_cycle - setting_cycle < 80) fail("bench: a settings write came too close to an index edge");
    if (index && core_cycle - enable_cycle < 80) fail("bench: an enable change came too close to an index edge");
    revolution_before = interp.rev;
    interp.take_edge(value, index, regs, core_enabled);
    run = current_run();
    if (interp.index_error) begin
      note("index error");
      expected_count[COUNT_INDEX_ERROR]++;
      expected_sticky[STICKY_INDEX_ERROR] = 1;
    end
    if (interp.ended && run != null) if (!run.ended) begin
      run.ended = 1;
      run.end_cycle = core_cycle;
      run.p_end = run.bin_list.size();
      if (interp.index_error) begin
        run.rev_damaged[revolution_before] = 1;
        run.index_error_end = 1;
      end
      try_finalize(run);
    end
    if (interp.started) begin
      new_model_run(interp.index_error);
      run = current_run();
    end
    else if (index && interp.in_run && run != null) begin
      run.copies.push_back(interp.copies[interp.copies.size() - 1]);
    end
    while (interp.bin_list.size() > 0) begin
      bin_t bin;
      bin = interp.bin_list.pop_front();
      if (run != null) if (!run.ended) run.bin_list.push_back(bin);
    end
  endfunction

  // Encoder driver
  function automatic void encoder_step();
    logic [31:0] value;
    bit due;
    due = 0;
    if (spindle_on) begin
      value = edge_value(spindle_time, edge_number);
      due = longint'(smp_count) > longint'(value >> 8) + longint'(edge_lag);
      // Keep the edge within the lag bound in real time while the receiver pauses
      if (!due && adc_pause_rate > 0 && longint'(smp_count) > longint'(value >> 8))
        due = $realtime - sent_at[(value >> 8) % 64] > 2.5 * smp_period;
    end
    if (due && edge_parity >= 0 && core_cycle % 2 != edge_parity) due = 0;
    if (due) begin
      last_edge_cycle = core_cycle;
      enc_valid <= 1'b1;
      enc_index <= (enc_line == 0);
      enc_time <= value;
      idle_expected = 0;
      edge_taken(value, enc_line == 0);
      enc_line = (enc_line + 1) % LINES;
      edge_number++;
      spindle_time += line_step;
    end
    else begin
      logic [63:0] stray;
      stray = noise();
      enc_valid <= 1'b0;
      enc_index <= stray[40];
      enc_time <= stray[31:0];
    end
  endfunction

  // Read side
  function automatic void read_request(logic [31:0] address);
    RunRecord run;
    read_t entry;
    int next;
    int target;
    int burst;
    if (read_run >= runs.size()) begin
      fail($sformatf("read request %h with no run", address));
      return;
    end
    while (read_run + 1 < runs.size() && (runs[read_run].void_run || runs[read_run].reads_over())) read_run++;
    run = runs[read_run];
    next = read_run + 1;
    while (next < runs.size() && (runs[next].void_run || runs[next].reads_over())) next++;
    if (address != run.walk_address() && next < runs.size() && address == runs[next].walk_address()) begin
      read_run = next;
      run = runs[read_run];
    end
    if (address != run.walk_address()) begin
      fail($sformatf("read request %h, expected %h (run %0d, group %0d, slot %0d)", address, run.walk_address(), run.index, run.walk_q, run.walk_d));
      return;
    end
    entry.run = read_run;
    entry.d = run.walk_d;
    entry.q = run.walk_q;
    outstanding.push_back(entry);
    target = run.walk_q - run.walk_d * run.n;
    burst = target / BURST_BINS;
    if (run.status(burst) == 1)
      fail($sformatf("read of bin %0d accepted before the last beat of its write burst", target));
    else if (run.status(burst) == 0)
      run.read_early[burst] = 1;
    if (lead_check && run.wr_drops == 0 && run.walk_q > run.wr_front + PREFETCH_LEAD + 48)
      fail($sformatf("group %0d requested more than %0d bin_list ahead of bin %0d", run.walk_q, PREFETCH_LEAD, run.wr_front));
    run.walk_advance();
  endfunction

  function automatic void read_return();
    if (return_beat == 0) begin
      if (outstanding.size() == 0) fail("return beat with no read outstanding");
      else begin
        read_t head;
        RunRecord run;
        head = outstanding[0];
        run = runs[head.run];
        run.ret_front[head.d + 4 * (head.q / GROUP_BINS)] = run.wr_front;
      end
    end
    return_beat ^= 1;
    if (return_beat == 0 && outstanding.size() > 0) void'(outstanding.pop_front());
  endfunction

  // Write side
  function automatic int find_burst(RunRecord run, logic [31:0] address);
    int region;
    int bin;
    int rev;
    int first;
    if (address[31:24] != run.base || address[6:0] != 7'd0) return -1;
    region = int'(address[23:22]);
    bin = int'(address[21:3]);
    if (bin >= run.n) return -1;
    first = BURST_BINS * run.next_burst;
    rev = first / run.n;
    if (rev * run.n + bin < first) rev++;
    while (rev % 4 != region) rev++;
    return (rev * run.n + bin) / BURST_BINS;
  endfunction

  function automatic void write_request(logic [31:0] address);
    RunRecord run;
    int burst;
    int next;
    burst_t entry;
    if (write_run >= runs.size()) begin
      fail($sformatf("write request %h with no run", address));
      return;
    end
    while (write_run + 1 < runs.size() && runs[write_run].void_run) write_run++;
    run = runs[write_run];
    burst = find_burst(run, address);
    next = write_run + 1;
    while (next < runs.size() && runs[next].void_run) next++;
    if ((burst < 0 || (run.ended && (run.truncated || BURST_BINS * run.next_burst >= run.p_end))) && next < runs.size() && find_burst(runs[next], address) == 0 && runs[next].next_burst == 0) begin
      if (!run.final_writes) begin
        if (run.truncated) finalize_truncated(run);
        else run.final_writes = 1;
      end
      if (run.speculative && !run.seen) run.void_run = 1;
      write_run = next;
      run = runs[write_run];
      burst = 0;
      if (trace) note($sformatf("writes continue in run %0d", write_run));
    end
    if (burst < 0) begin
      fail($sformatf("write request %h does not continue run %0d (next bin %0d)", address, run.index, BURST_BINS * run.next_burst));
      return;
    end
    run.seen = 1;
    run.grow(burst);
    for (int k = run.next_burst; k < burst; k++) begin
      int rev;
      run.burst_status[k] = 3;
      run.wr_drops++;
      rev = BURST_BINS * k / run.n;
      run.rev_damaged[rev] = 1;
      if (!run.first_drop.exists(rev)) run.first_drop[rev] = BURST_BINS * k;
      if (write_ready_run > 200) fail($sformatf("burst of bin %0d dropped while the write port had been ready for %0d cycles", BURST_BINS * k, write_ready_run));
    end
    run.burst_status[burst] = 1;
    run.next_burst = burst + 1;
    run.wr_front = BURST_BINS * (burst + 1);
    if (run.read_early.exists(burst)) fail($sformatf("a read of bin %0d was accepted before its write burst was requested", BURST_BINS * burst));
    if (BURST_BINS * burst >= run.bin_list.size() && !run.speculative)
      fail($sformatf("write burst of bin %0d, beyond the %0d bin_list that the edges give", BURST_BINS * burst, run.bin_list.size()));
    entry.run = write_run;
    entry.burst = burst;
    beat_queue.push_back(entry);
  endfunction

  function automatic void write_beat(logic [63:0] data);
    burst_t head;
    RunRecord run;
    int p;
    if (beat_queue.size() == 0) begin
      fail("write beat before its burst's request was accepted");
      return;
    end
    head = beat_queue[0];
    run = runs[head.run];
    p = BURST_BINS * head.burst + beat_index;
    run.wdata[p] = data;
    run.burst_beats[head.burst] = beat_index + 1;
    if (data == 64'd0 && !run.first_zero.exists(p / run.n)) run.first_zero[p / run.n] = p;
    beat_index++;
    if (beat_index == BURST_BINS) begin
      run.burst_status[head.burst] = 2;
      beat_index = 0;
      void'(beat_queue.pop_front());
      try_finalize(run);
    end
  endfunction

  // Core-side monitors
  logic was_evt_valid;
  logic [63:0] was_evt_data;
  logic was_rd_valid;
  logic [31:0] was_rd_addr;
  logic was_wr_valid;
  logic [31:0] was_wr_addr;
  logic was_dat_valid;
  logic [63:0] was_dat_data;
  logic was_ret_valid;
  logic [255:0] was_ret_data;

  // Decision latency seen at the ports
  localparam int RECORD_AFTER_REQUEST = 7;
  longint request_offer [int];
  bit request_on_time [int];
  bit write_blocked [2];
  bit event_path_clear;
  longint latency_checks;

  // Time the record of a burst's first bin against that burst's write request
  function automatic void time_record(logic [63:0] word);
    record_t record;
    int key;
    longint spacing;
    record = unpack_record(word);
    if (record.bin % BURST_BINS != 0) return;
    key = int'({record.rev[1:0], 22'(8 * int'(record.bin))});
    if (!request_offer.exists(key) || !request_on_time[key]) return;
    spacing = core_cycle - request_offer[key];
    if (spacing > 64) return;
    latency_checks++;
    if (spacing != RECORD_AFTER_REQUEST)
      fail($sformatf("record of rev %0d bin %0d offered %0d cycles after its burst's write request, expected %0d",
                     record.rev, record.bin, spacing, RECORD_AFTER_REQUEST));
  endfunction

  function automatic void core_reset_seen();
    outstanding.delete();
    return_beat = 0;
    beat_queue.delete();
    beat_index = 0;
  endfunction

  function automatic void monitor_core();
    bit quiet;
    if (!rst_core_n) core_since_release = 0;
    else if (core_since_release < NEVER) core_since_release++;
    quiet = !rst_core_n || core_since_release <= 3;
    if (!monitors_on) return;
    if (quiet) begin
      if (evt_valid || dram_rd_req_valid || dram_rd_ret_ready || dram_wr_req_valid || dram_wr_dat_valid)
        fail("a core port offers or accepts a transfer in reset or within three cycles after it");
      was_evt_valid = 0;
      was_rd_valid = 0;
      was_wr_valid = 0;
      was_dat_valid = 0;
      ret_ready_low = 0;
      write_blocked = '{1'b1, 1'b1};
      event_path_clear = 1;
      return;
    end
    if (idle_expected && (evt_valid || dram_rd_req_valid || dram_rd_ret_ready || dram_wr_req_valid || dram_wr_dat_valid))
      fail("a core port is active while the clocks are gated");

    // Check that valid holds until the transfer
    if (was_evt_valid && (!evt_valid || evt_data != was_evt_data)) fail("evt_valid fell or evt_data changed before the transfer");
    if (was_rd_valid && (!dram_rd_req_valid || dram_rd_req_addr != was_rd_addr)) fail("dram_rd_req_valid fell or its address changed before the transfer");
    if (was_wr_valid && (!dram_wr_req_valid || dram_wr_req_addr != was_wr_addr)) fail("dram_wr_req_valid fell or its address changed before the transfer");
    if (was_dat_valid && (!dram_wr_dat_valid || dram_wr_dat_data != was_dat_data)) fail("dram_wr_dat_valid fell or its data changed before the transfer");
    if (dram_rd_ret_valid && !dram_rd_ret_ready) ret_ready_low++;
    else ret_ready_low = 0;
    if (ret_ready_low == 3) fail("dram_rd_ret_ready held low for more than two cycles");

    // Time records against write requests that did not wait for the port
    if (dram_wr_req_valid && !was_wr_valid) begin
      request_offer[int'(dram_wr_req_addr[23:0])] = core_cycle;
      request_on_time[int'(dram_wr_req_addr[23:0])] = !write_blocked[0] && !write_blocked[1];
    end
    if (evt_valid && !was_evt_valid && event_path_clear) time_record(evt_data);

    // Count readiness of the write port
    if (dram_wr_req_ready && dram_wr_dat_ready) write_ready_run++;
    else write_ready_run = 0;
    if (!evt_valid && evt_ready) event_settle++;
    else event_settle = 0;

    // Record the transfers
    if (trace) begin
      if (dram_rd_req_valid && dram_rd_req_ready) note($sformatf("read request %h", dram_rd_req_addr));
      if (dram_wr_req_valid && dram_wr_req_ready) note($sformatf("write request %h", dram_wr_req_addr));
      if (dram_wr_dat_valid && dram_wr_dat_ready) note($sformatf("write beat %h", dram_wr_dat_data));
      if (evt_valid && evt_ready) note($sformatf("event %h", evt_data));
      if (enc_valid) note($sformatf("edge %h index %0d", enc_time, enc_index));
    end
    if (dram_rd_req_valid && dram_rd_req_ready) read_request(dram_rd_req_addr);
    if (dram_rd_ret_valid && dram_rd_ret_ready) read_return();
    if (dram_wr_req_valid && dram_wr_req_ready) write_request(dram_wr_req_addr);
    if (dram_wr_dat_valid && dram_wr_dat_ready) write_beat(dram_wr_dat_data);
    if (dram_wr_dat_valid && !dram_wr_dat_ready && beat_queue.size() == 0) fail("write beat offered before its burst's request was accepted");
    if (evt_valid && evt_ready) begin
      event_t entry;
      records_sent++;
      entry.cycle = core_cycle;
      entry.data = evt_data;
      event_queue.push_back(entry);
    end

    was_evt_valid = evt_valid && !evt_ready;
    was_evt_data = evt_data;
    was_rd_valid = dram_rd_req_valid && !dram_rd_req_ready;
    was_rd_addr = dram_rd_req_addr;
    was_wr_valid = dram_wr_req_valid && !dram_wr_req_ready;
    was_wr_addr = dram_wr_req_addr;
    was_dat_valid = dram_wr_dat_valid && !dram_wr_dat_ready;
    was_dat_data = dram_wr_dat_data;

    // Note a waiting write request, two bursts still sending, or a stalled event port
    write_blocked[1] = write_blocked[0];
    write_blocked[0] = (dram_wr_req_valid && !dram_wr_req_ready) || beat_queue.size() >= 2;
    if (!evt_valid) event_path_clear = 1;
    else if (!evt_ready) event_path_clear = 0;
  endfunction

  logic core_reset_before;

  always @(posedge clk_core) begin
    core_cycle++;
    if (core_cycle % 128 == 0 && runs.size() > 0) begin
      RunRecord last;
      last = runs[runs.size() - 1];
      if (!last.ended) begin
        last.checkpoint_cycle.push_back(core_cycle);
        last.checkpoint_size.push_back(last.bin_list.size());
      end
    end
    if (!rst_core_n && core_reset_before) core_reset_seen();
    core_reset_before = rst_core_n;
    monitor_core();
    encoder_step();
    case (evt_ready_mode)
      1: evt_ready <= (draw(100) >= evt_low_percent);
      2: evt_ready <= 1'b0;
      default: evt_ready <= 1'b1;
    endcase
  end

  // AXI master on clk_cfg
  bit axi_lock;
  int cfg_since_release;
  int bready_delay;
  logic was_bvalid;
  logic [1:0] was_bresp;
  logic was_rvalid;
  logic [31:0] was_rdata;
  logic [1:0] was_rresp;
  logic [1:0] last_bresp;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) cfg_since_release = 0;
    else if (cfg_since_release < NEVER) cfg_since_release++;
    if (monitors_on) begin
      if (!rst_cfg_n || cfg_since_release <= 3) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail("an AXI port offers or accepts a transfer in reset or within three cycles after it");
        was_bvalid = 0;
        was_rvalid = 0;
      end
      else begin
        if (axi_awready != axi_wready) fail("axi_awready and axi_wready are not offered together");
        if (axi_bresp != last_bresp && !axi_awready && !axi_bvalid) fail("axi_bresp changed between write responses");
        if ((axi_rdata != last_rdata || axi_rresp != last_rresp) && !axi_arready && !axi_rvalid) fail("axi_rdata or axi_rresp changed between read responses");
        if (was_bvalid && (!axi_bvalid || axi_bresp != was_bresp)) fail("axi_bvalid fell or axi_bresp changed before the transfer");
        if (was_rvalid && (!axi_rvalid || axi_rdata != was_rdata || axi_rresp != was_rresp)) fail("axi_rvalid fell or the read data changed before the transfer");
        was_bvalid = axi_bvalid && !axi_bready;
        was_bresp = axi_bresp;
        was_rvalid = axi_rvalid && !axi_rready;
        was_rdata = axi_rdata;
        was_rresp = axi_rresp;
      end
      last_bresp = axi_bresp;
      last_rdata = axi_rdata;
      last_rresp = axi_rresp;
    end
  end

  task automatic axi_acquire();
    while (axi_lock) @(posedge clk_cfg);
    axi_lock = 1;
  endtask

  // One AXI access at a time, served by its own process
  typedef struct {
    bit do_write;
    logic [11:0] write_address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit do_read;
    logic [11:0] read_address;
    int data_delay;
    int mode;
  } axi_request_t;

  localparam int AXI_RAW = 0;
  localparam int AXI_CHECKED_WRITE = 1;
  localparam int AXI_CHECKED_READ = 2;

  axi_request_t axi_request;
  bit axi_go;
  bit axi_done;
  logic [1:0] axi_write_resp;
  logic [31:0] axi_read_data;
  logic [1:0] axi_read_resp;
  bit axi_aborted;

  bit axi_busy;
  longint axi_start_cycle;
  bit axi_aw_done;
  bit axi_w_done;
  bit axi_b_done;
  bit axi_ar_done;
  bit axi_r_done;
  int axi_cycles;

  // Write and read, either alone or pending together; address and data may come apart
  always @(posedge clk_cfg) begin
    if (!axi_busy) begin
      if (axi_go && !axi_done) begin
        axi_busy = 1;
        axi_start_cycle = core_cycle;
        axi_cycles = 0;
        axi_aborted = 0;
        axi_write_resp = 2'bxx;
        axi_read_resp = 2'bxx;
        axi_read_data = 32'd0;
        axi_aw_done = !axi_request.do_write;
        axi_w_done = !axi_request.do_write;
        axi_b_done = !axi_request.do_write;
        axi_ar_done = !axi_request.do_read;
        axi_r_done = !axi_request.do_read;
        // A positive delay holds the data back, a negative one the address
        if (axi_request.do_write) begin
          axi_awvalid <= (axi_request.data_delay <= 0);
          axi_awaddr <= axi_request.write_address;
          axi_wvalid <= (axi_request.data_delay >= 0);
          axi_wdata <= axi_request.data;
          axi_wstrb <= axi_request.strobe;
        end
        if (axi_request.do_read) begin
          axi_arvalid <= 1'b1;
          axi_araddr <= axi_request.read_address;
        end
        axi_bready <= (bready_delay == 0);
        axi_rready <= (bready_delay == 0);
      end
    end
    else begin
      axi_cycles++;
      if (!rst_cfg_n || axi_cycles > 2000) begin
        if (rst_cfg_n) fail($sformatf("AXI access to %h / %h did not complete", axi_request.write_address, axi_request.read_address));
        axi_aborted = 1;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b0;
        axi_bready <= 1'b0;
        axi_rready <= 1'b0;
      end
      else begin
        if (axi_awvalid && axi_awready) begin
          axi_aw_done = 1;
          axi_awvalid <= 1'b0;
        end
        if (axi_wvalid && axi_wready) begin
          axi_w_done = 1;
          axi_wvalid <= 1'b0;
        end
        if (axi_bvalid && axi_bready && axi_aw_done && axi_w_done) begin
          axi_b_done = 1;
          axi_write_resp = axi_bresp;
          axi_bready <= 1'b0;
        end
        else if (!axi_b_done && axi_cycles >= bready_delay) axi_bready <= 1'b1;
        if (axi_arvalid && axi_arready) begin
          axi_ar_done = 1;
          axi_arvalid <= 1'b0;
        end
        if (axi_rvalid && axi_rready && axi_ar_done) begin
          axi_r_done = 1;
          axi_read_data = axi_rdata;
          axi_read_resp = axi_rresp;
          axi_rready <= 1'b0;
        end
        else if (!axi_r_done && axi_cycles >= bready_delay) axi_rready <= 1'b1;
        if (axi_request.do_write && !axi_aw_done && !axi_awvalid && axi_cycles >= -axi_request.data_delay) axi_awvalid <= 1'b1;
        if (axi_request.do_write && !axi_w_done && !axi_wvalid && axi_cycles >= axi_request.data_delay) axi_wvalid <= 1'b1;
      end
      if (axi_aborted || (axi_aw_done && axi_w_done && axi_b_done && axi_ar_done && axi_r_done)) begin
        if (!axi_aborted && axi_request.mode == AXI_CHECKED_WRITE) finish_write();
        if (!axi_aborted && axi_request.mode == AXI_CHECKED_READ) finish_read();
        axi_busy = 0;
        axi_go = 0;
        axi_done = 1;
      end
    end
  end

  logic [1:0] axi_expected_resp;

  function automatic void finish_write();
    if (axi_write_resp != axi_expected_resp)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", axi_request.data, axi_request.write_address, axi_write_resp, axi_expected_resp));
    apply_write(axi_request.write_address, axi_request.data, axi_request.strobe, axi_write_resp);
  endfunction

  function automatic void finish_read();
    logic [31:0] expected;
    logic [1:0] expected_resp;
    bit known;
    expected = expected_read(axi_request.read_address, known);
    expected_resp = register_kind(axi_request.read_address) == KIND_UNMAPPED ? RESP_SLVERR : RESP_OKAY;
    if (axi_read_resp != expected_resp) fail($sformatf("read of %h answered %0d, expected %0d", axi_request.read_address, axi_read_resp, expected_resp));
    if (known && axi_read_data != expected) fail($sformatf("read of %h gave %h, expected %h", axi_request.read_address, axi_read_data, expected));
  endfunction

  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit do_read, input logic [11:0] read_address, input int data_delay,
                            output logic [1:0] write_resp, output logic [31:0] read_data, output logic [1:0] read_resp, output bit aborted,
                            input int mode = AXI_RAW);
    axi_acquire();
    axi_request.mode = mode;
    if (mode == AXI_CHECKED_WRITE) axi_expected_resp = expected_write_resp(write_address);
    axi_request.do_write = do_write;
    axi_request.write_address = write_address;
    axi_request.data = data;
    axi_request.strobe = strobe;
    axi_request.do_read = do_read;
    axi_request.read_address = read_address;
    axi_request.data_delay = data_delay;
    axi_done = 0;
    axi_go = 1;
    while (!axi_done) @(posedge clk_cfg);
    write_resp = axi_write_resp;
    read_data = axi_read_data;
    read_resp = axi_read_resp;
    aborted = axi_aborted;
    axi_lock = 0;
  endtask

  function automatic logic [1:0] expected_write_resp(logic [11:0] address);
    register_kind_t kind;
    kind = register_kind(address);
    if (kind == KIND_UNMAPPED) return RESP_SLVERR;
    if (kind == KIND_LINE_TABLE && (regs.ctrl[0] || interp.in_run || !rst_core_n)) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  // Apply a completed write to the bench's register view
  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] resp);
    register_kind_t kind;
    kind = register_kind(address);
    case (kind)
      KIND_CONFIG: begin
        bit was;
        was = regs.ctrl[0];
        regs.write_config(address, data, strobe);
        if (address == REG_CTRL && regs.ctrl[0] != was) begin
          enable_cycle = core_cycle;
          core_enabled = regs.ctrl[0];
          if (core_enabled) interp.forget_period();
        end
        if (address != REG_CTRL && address != REG_IDLE_TIMEOUT && address != REG_DRAM_BASE && address != REG_CORR_SHIFT)
          setting_cycle = core_cycle;
      end
      KIND_STICKY: begin
        logic [31:0] clear;
        clear = merge_bytes(32'd0, data, strobe);
        expected_sticky = expected_sticky & ~clear[5:0];
      end
      KIND_COUNT_CLEAR: begin
        foreach (expected_count[i]) begin
          expected_count[i] = 0;
          count_slack[i] = 0;
        end
      end
      KIND_LINE_TABLE: begin
        if (resp == RESP_OKAY) regs.write_table(address, data, strobe);
        else expected_sticky[STICKY_TABLE_REFUSED] = rst_core_n;
      end
      default: ;
    endcase
  endfunction

  task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    logic [31:0] unused_data;
    logic [1:0] unused_resp;
    bit aborted;
    axi_access(1, address, data, strobe, 0, 12'h0, 0, resp, unused_data, unused_resp, aborted, AXI_CHECKED_WRITE);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    bit aborted;
    axi_access(0, 12'h0, 32'd0, 4'h0, 1, address, 0, unused_resp, data, resp, aborted);
  endtask

  function automatic logic [31:0] expected_read(logic [11:0] address, output bit known);
    register_kind_t kind;
    kind = register_kind(address);
    known = 1;
    case (kind)
      KIND_ID: return ID_VALUE;
      KIND_CONFIG: return regs.read_config(address);
      KIND_LINE_TABLE: return regs.line_table[(address - REG_LINE_TABLE) >> 2];
      KIND_UNMAPPED: return 32'd0;
      KIND_COUNT_CLEAR: return 32'd0;
      default: known = 0;
    endcase
    return 32'd0;
  endfunction

  // Read a register whose value the bench knows and compare it
  task automatic check_reg(logic [11:0] address);
    logic [1:0] unused_write;
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    axi_access(0, 12'h0, 32'd0, 4'h0, 1, address, 0, unused_write, data, resp, aborted, AXI_CHECKED_READ);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Checker
  function automatic logic [63:0] model_bin(RunRecord run, int p);
    logic [43:0] t;
    int i;
    t = run.bin_list[p].t;
    i = int'(bin_position(t));
    return resample(bin_phase(t), stored_sample(i - 1), stored_sample(i), stored_sample(i + 1), stored_sample(i + 2));
  endfunction

  function automatic int record_p(RunRecord run, logic [63:0] word);
    record_t record;
    record = unpack_record(word);
    if (int'(record.grid) != run.grid) return -1;
    return int'(record.rev) * run.n + int'(record.bin);
  endfunction

  function automatic int prior_state(RunRecord run, int p, int d);
    int r;
    int q;
    int key;
    int front;
    r = p / run.n;
    if (r < d) return MISSING;
    if (run.rev_damaged.exists(r - d)) return MISSING;
    q = p - p % GROUP_BINS;
    key = d + 4 * (q / GROUP_BINS);
    if (!run.ret_front.exists(key)) return MISSING;
    front = run.ret_front[key];
    if (q >= front + 48) return VALID;
    if (q < front - 32) return MISSING;
    return AMBIGUOUS;
  endfunction

  // Wait until the record of bin p, a later one, or none at all can be seen
  task automatic wait_record(RunRecord run, int p, output bit found, output logic [63:0] word);
    int spent;
    found = 0;
    word = 64'd0;
    spent = 0;
    forever begin
      while (event_queue.size() > 0) begin
        int head;
        head = record_p(run, event_queue[0].data);
        if (head >= 0 && head < p) begin
          fail($sformatf("run %0d: record of bin %0d (rev %0d) that the model does not give", run.index, head % run.n, head / run.n));
          void'(event_queue.pop_front());
          records_taken++;
          continue;
        end
        if (head == p) begin
          found = 1;
          word = event_queue[0].data;
        end
        return;
      end
      if (event_settle > 100 || (run.truncated && run.final_writes && event_settle > 20)) return;
      @(posedge clk_core);
      spent++;
      if (spent == 200000) fail($sformatf("run %0d: no record of bin %0d after 200000 cycles", run.index, p));
    end
  endtask

  task automatic check_bin(RunRecord run, int p);
    int r;
    int b;
    settings_t copy;
    logic [63:0] model;
    logic [63:0] x [4];
    int state [4];
    logic [2:0] missing;
    bit filler;
    bit need_record;
    bit found;
    logic [63:0] word;
    logic [3:0][19:0] sum;
    logic [3:0] hit;
    int burst;
    r = p / run.n;
    b = p % run.n;
    copy = run.copies[r];
    model = model_bin(run, p);
    filler = 0;
    burst = p / BURST_BINS;

    // Compare the written bin
    if (run.beat_seen(p)) begin
      logic [63:0] data;
      data = run.wdata[p];
      if (data != model) begin
        if (data == 64'd0 && p >= run.filler_from && p <= run.filler_to) filler = 1;
        else fail($sformatf("run %0d: DRAM write of rev %0d bin %0d is %h, the model gives %h", run.index, r, b, data, model));
      end
    end
    x[0] = filler ? 64'd0 : model;
    run.x0.push_back(x[0]);

    // Track filler runs and the samples they imply lost
    // Each lost sample spoils the bins at four positions, and no good bin's samples are lost
    if (filler) begin
      int position;
      position = int'(bin_position(run.bin_list[p].t));
      run.gap_count++;
      run.rev_damaged[r] = 1;
      if (!run.in_filler) begin
        run.filler_lost = 0;
        run.filler_cover = -NEVER;
      end
      if (position > run.filler_cover) begin
        run.filler_lost++;
        run.filler_cover = position + 3;
      end
      run.in_filler = 1;
    end
    else begin
      if (run.in_filler) begin
        int position;
        position = int'(bin_position(run.bin_list[p].t));
        run.lost_samples += run.filler_lost;
        run.lost_slack += (position - run.good_before - 4) - run.filler_lost;
        run.in_filler = 0;
      end
      run.good_before = int'(bin_position(run.bin_list[p].t));
    end

    // Decide the priors
    need_record = 0;
    for (int d = 1; d <= 3; d++) begin
      state[d] = prior_state(run, p, d);
      if (state[d] == AMBIGUOUS) need_record = 1;
    end
    found = 0;
    word = 64'd0;
    if (need_record) begin
      wait_record(run, p, found, word);
      if (!found) fail($sformatf("run %0d: rev %0d bin %0d has a prior whose validity only its record can show, and no record", run.index, r, b));
    end
    for (int d = 1; d <= 3; d++) begin
      int key;
      key = d + 4 * ((p - p % GROUP_BINS) / GROUP_BINS);
      missing[d - 1] = (state[d] == MISSING);
      if (state[d] == AMBIGUOUS) begin
        missing[d - 1] = found ? word[34 + d] : 1'b1;
        if (run.group_flag.exists(key) && run.group_flag[key] != int'(missing[d - 1]))
          fail($sformatf("run %0d: slot %0d of rev %0d bin %0d differs from the rest of its group", run.index, d, r, b));
        run.group_flag[key] = int'(missing[d - 1]);
      end
      x[d] = missing[d - 1] ? 64'd0 : run.x0[p - d * run.n];
      // With the DRAM at its nominal pace every prior of an intact revolution arrives in time
      if (missing[d - 1] && p >= run.prior_from && p <= run.prior_to && r >= d && !run.rev_damaged.exists(r - d))
        fail($sformatf("run %0d: slot %0d of rev %0d bin %0d is missing while the DRAM keeps up with the reads", run.index, d, r, b));
    end

    // Weighting and decision
    for (int c = 0; c < CHANNELS; c++)
      sum[c] = weighted_sum(copy.weight[c], lane(x[0], c), lane(x[1], c), lane(x[2], c), lane(x[3], c));
    hit = run.decision.decide(sum, copy);
    run.bin_count++;
    run.missing_count += missing[0] + missing[1] + missing[2];

    // Compare the record
    if (hit != 4'd0) begin
      record_t expected;
      expected.bin = 19'(b);
      expected.rev = 12'(r);
      expected.hit = hit;
      expected.missing = missing;
      expected.filler = filler;
      expected.damaged = 1'b0;
      expected.sum = sum[lowest_hit(hit)];
      expected.grid = 4'(run.grid);
      if (!need_record) wait_record(run, p, found, word);
      if (!found) begin
        if (run.truncated) run.tail_lost = 1;
        else if (p >= run.drop_from && p <= run.drop_to) begin
          run.evt_drops++;
          if (first_gap_expected >= 0 && records_taken != first_gap_expected)
            fail($sformatf("%0d records came out after the host stall before the first dropped one, the event FIFO holds %0d", records_taken - (first_gap_expected - EVENT_DEPTH), EVENT_DEPTH));
          first_gap_expected = -1;
        end
        else fail($sformatf("run %0d: no record of rev %0d bin %0d, expected %h", run.index, r, b, pack_record(expected)));
      end
      else begin
        record_t got;
        int start;
        bit damage_known;
        got = unpack_record(word);
        void'(event_queue.pop_front());
        records_taken++;
        run.records++;
        if (run.tail_lost) fail($sformatf("run %0d: record of rev %0d bin %0d after a lost one", run.index, r, b));
        start = run.damage_start(r);
        damage_known = !(p + 16 >= start && p < start + 32) && !(run.index_error_end && p + 64 >= run.p_end);
        expected.damaged = (p >= start);
        if ({got[63:40], got[38:0]} != {expected[63:40], expected[38:0]} || (damage_known && got.damaged != expected.damaged))
          fail($sformatf("run %0d: record of rev %0d bin %0d is %h, the model gives %h", run.index, r, b, word, pack_record(expected)));
      end
    end
    else if (need_record && found) begin
      fail($sformatf("run %0d: record %h for rev %0d bin %0d, which has no hit", run.index, word, r, b));
      void'(event_queue.pop_front());
      records_taken++;
    end
  endtask

  function automatic bit bin_ready(RunRecord run, int p);
    int burst;
    if (run.final_writes) return 1;
    if (p >= run.bin_list.size()) return 0;
    if (run.wr_front < p + 64) return 0;
    burst = p / BURST_BINS;
    return run.status(burst) == 3 || run.beat_seen(p);
  endfunction

  task automatic check_run(RunRecord run);
    int p;
    longint waited;
    p = 0;
    waited = 0;
    forever begin
      while (!bin_ready(run, p)) begin
        @(posedge clk_core);
        waited++;
        if (waited == 400000) fail($sformatf("run %0d: checker waited 400000 cycles at bin %0d", run.index, p));
      end
      waited = 0;
      if (run.void_run) break;
      if (run.final_writes && p >= run.p_end) break;
      if (p >= run.bin_list.size()) begin
        fail($sformatf("run %0d: bin %0d was written but the edges give only %0d", run.index, p, run.bin_list.size()));
        break;
      end
      check_bin(run, p);
      p++;
      if (p % run.n == 0) note($sformatf("run %0d: revolution %0d checked, %0d records so far", run.index, p / run.n - 1, run.records));
    end
    if (run.in_filler) begin
      run.lost_samples += run.filler_lost;
      run.lost_slack += NEVER / 2;
    end

    // Check the padding of the last burst
    if (!run.void_run && !run.truncated && run.p_end % BURST_BINS != 0) begin
      int last;
      last = run.p_end / BURST_BINS;
      if (run.status(last) != 2) fail($sformatf("run %0d: the last burst (bin %0d) was not written in full", run.index, BURST_BINS * last));
      else
        for (int j = run.p_end; j < BURST_BINS * (last + 1); j++)
          if (run.wdata[j] != 64'd0) fail($sformatf("run %0d: padding beat of bin %0d is %h", run.index, j, run.wdata[j]));
    end
    if (run.void_run) note($sformatf("run %0d did not start", run.index));
    else begin
      note($sformatf("run %0d checked: %0d bins, %0d records, %0d missing priors, %0d fillers, %0d bursts dropped, %0d records dropped",
                     run.index, run.bin_count, run.records, run.missing_count, run.gap_count, run.wr_drops, run.evt_drops));
      if (run.speculative) note("the index error edge started a new run");
    end

    // Add the run to the counters
    if (!run.counts_void && !run.void_run) begin
      expected_count[COUNT_BIN] += run.bin_count;
      expected_count[COUNT_MISSING] += run.missing_count;
      expected_count[COUNT_GAP] += run.gap_count;
      expected_count[COUNT_WRITE_DROP] += run.wr_drops;
      expected_count[COUNT_EVENT_DROP] += run.evt_drops;
      expected_count[COUNT_OVERFLOW] += run.lost_samples + run.lost_slack;
      count_slack[COUNT_OVERFLOW] += run.lost_slack;
      if (run.truncated) begin
        count_slack[COUNT_BIN] += 8;
        count_slack[COUNT_MISSING] += 24;
      end
      if (run.gap_count > 0) expected_sticky[STICKY_GAP] = 1;
      if (run.lost_samples > 0) expected_sticky[STICKY_OVERFLOW] = 1;
      if (run.wr_drops > 0) expected_sticky[STICKY_WRITE_DROP] = 1;
      if (run.evt_drops > 0) expected_sticky[STICKY_EVENT_DROP] = 1;
    end
    run.checked = 1;
  endtask

  task automatic check_runs();
    forever begin
      while (check_index >= runs.size()) @(posedge clk_core);
      check_run(runs[check_index]);
      check_index++;
    end
  endtask

  task automatic wait_checked();
    longint spent;
    spent = 0;
    while (check_index < runs.size()) begin
      @(posedge clk_core);
      spent++;
      if (spent == 300000) begin
        fail($sformatf("the checker did not finish run %0d", check_index));
        return;
      end
    end
  endtask

  // Counters and sticky bits
  task automatic check_counters_body(string where);
    logic [31:0] data;
    logic [1:0] resp;
    string names [COUNTERS];
    names = '{"SMP_OVERFLOW_COUNT", "WR_DROP_COUNT", "MISSING_COUNT", "EVT_DROP_COUNT", "INDEX_ERROR_COUNT", "GAP_COUNT", "BIN_COUNT"};
    wait_checked();
    for (int i = 0; i < COUNTERS; i++) begin
      read_reg(REG_SMP_OVERFLOW_COUNT + 12'(4 * i), data, resp);
      if (resp != RESP_OKAY) fail($sformatf("%s read answered %0d", names[i], resp));
      if (!count_unknown[i] && (longint'(data) > expected_count[i] || longint'(data) < expected_count[i] - count_slack[i]))
        fail($sformatf("%s: %s is %0d, the model gives %0d", where, names[i], data, expected_count[i]));
    end
    read_reg(REG_STICKY, data, resp);
    if (((data[5:0] ^ expected_sticky) & ~sticky_unknown) != 6'd0 || data[31:6] != 26'd0)
      fail($sformatf("%s: STICKY is %h, the model gives %h", where, data, expected_sticky));
    note($sformatf("%s: counters checked (BIN_COUNT %0d, MISSING_COUNT %0d)", where, expected_count[COUNT_BIN], expected_count[COUNT_MISSING]));
    write_reg(REG_STICKY, 32'h3F);
    write_reg(REG_COUNT_CLEAR, 32'h1);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    read_reg(REG_STATUS, status, resp);
    if (resp != RESP_OKAY) fail($sformatf("STATUS read answered %0d", resp));
  endtask

  // Spindle control
  real demand_scale;
  int default_lag;

  function automatic longint step_for(int grid, real bins_per_sample);
    return longint'(real'(1 << grid) / (bins_per_sample * demand_scale) * 4294967296.0);
  endfunction

  task automatic spindle_start(int grid, real bins_per_sample, int line);
    line_step = step_for(grid, bins_per_sample);
    spindle_time = longint'(smp_count + 4) << 32;
    enc_line = line;
    spindle_on = 1;
  endtask

  task automatic spindle_rate(int grid, real bins_per_sample);
    line_step = step_for(grid, bins_per_sample);
  endtask

  function automatic int lines_ahead(int cycles);
    real per_line;
    per_line = real'(line_step) / 4294967296.0 * smp_period / core_period;
    return int'(real'(cycles) / per_line) + 8;
  endfunction

  task automatic wait_line(int line);
    while (enc_line != line) @(posedge clk_core);
  endtask

  // Enable so that the index edge about 200 cycles away starts a run
  task automatic arm_run_body();
    logic [31:0] status;
    int ahead;
    longint index_time;
    longint number;
    logic [31:0] value;
    int runs_before;
    ahead = lines_ahead(250);
    if (ahead > LINES / 2) ahead = LINES / 2;
    if ((LINES - enc_line) % LINES < ahead + 2) wait_line(0);
    wait_line((LINES - ahead) % LINES);
    number = edge_number + ahead;
    index_time = spindle_time + longint'(ahead) * line_step;
    value = corrected_time(edge_value(index_time, number), regs.correction(0), int'(regs.corr_shift[2:0]));
    ramp_start = int'(value >> 8);
    runs_before = runs.size();
    write_reg(REG_CTRL, 32'h1);
    read_status(status);
    if (status[1:0] != 2'b10) fail($sformatf("STATUS %h before the first index edge: armed and not running expected", status));
    while (runs.size() == runs_before) @(posedge clk_core);
  endtask

  // Wait until the current run reaches a revolution and line
  task automatic wait_position(int rev, int line);
    while (!(interp.in_run && (interp.rev > rev || (interp.rev == rev && interp.line >= line)))) @(posedge clk_core);
  endtask

  // Stop the spindle, let the last line finish, end the run and check it
  task automatic finish_run_body(string where);
    RunRecord run;
    int top;
    logic [31:0] status;
    run = current_run();
    spindle_on = 0;
    top = 0;
    if (run != null) if (!run.ended)
      foreach (run.bin_list[p]) if (int'(bin_position(run.bin_list[p].t)) > top) top = int'(bin_position(run.bin_list[p].t));
    if (top > 0) adc_stop_at = top + 12;
    while (top > 0 && smp_count < adc_stop_at) @(posedge clk_core);
    wait_core(150);
    write_reg(REG_CTRL, 32'h0);
    end_model_run(0);
    wait_core(100);
    foreach (runs[i])
      if (runs[i].speculative && !runs[i].seen) begin
        runs[i].void_run = 1;
        runs[i].final_writes = 1;
      end
    read_status(status);
    if (status[0]) fail($sformatf("%s: STATUS.running is still set after the enable was cleared", where));
    adc_stop_at = NEVER;
    check_counters_body(where);
  endtask

  // Choose weights, thresholds and shift of a test phase
  task automatic configure_body(int grid, bit flag, int thresh_level, int shift);
    logic [15:0] weight;
    if (flag) data_mode = DATA_FLAG;
    else data_mode = DATA_NORMAL;
    write_reg(REG_GRID, 32'(grid));
    write_reg(REG_BASE_SHIFT, 32'(flag ? 15 : shift));
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < 4; d++) begin
        weight = 16'(draw(16'h5000));
        if (flag && c == 3) weight = (d == 0) ? 16'h4000 : 16'h0;
        write_reg(REG_WEIGHT + 12'(16 * c + 4 * d), 32'(weight));
      end
      write_reg(REG_THRESH + 12'(4 * c), 32'(flag && c == 3 ? 0 : draw(thresh_level + 1)));
    end
  endtask

  task automatic fill_table_body(int spread);
    for (int word = 0; word < 512; word++) begin
      logic [31:0] value;
      for (int j = 0; j < 4; j++) value[8*j +: 8] = 8'(draw(2 * spread + 1) - spread);
      write_reg(REG_LINE_TABLE + 12'(4 * word), value);
    end
  endtask

  // Power-on reset and the line table
  task automatic power_on_body();
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    wait_core(40);
    #(0.31 * core_period);
    rst_smp_n = 1;
    #(0.22 * core_period);
    rst_cfg_n = 1;
    #(0.17 * core_period);
    rst_core_n = 1;
    wait_core(20);
    fill_table_body(3);
  endtask

  // Reset of one domain, asserted at a phase of its own
  task automatic pulse_reset(int which, int cycles, real phase);
    #(phase);
    case (which)
      0: begin
        rst_core_n = 0;
        end_model_run(1);
        runs_truncated_by_core();
        interp.clear();
        foreach (expected_count[i]) begin
          expected_count[i] = 0;
          count_slack[i] = 0;
        end
        expected_sticky = 6'd0;
        #((real'(cycles) + 0.5) * core_period);
        rst_core_n = 1;
        if (trace) note("core reset released");
      end
      1: begin
        rst_smp_n = 0;
        spindle_on = 0;
        end_model_run(1);
        interp.forget_period();
        #((real'(cycles) + 0.5) * smp_period);
        rst_smp_n = 1;
      end
      default: begin
        rst_cfg_n = 0;
        regs.reset();
        core_enabled = 0;
        enable_cycle = core_cycle;
        end_model_run(1);
        #((real'(cycles) + 0.5) * 2.0 * core_period);
        rst_cfg_n = 1;
      end
    endcase
  endtask

  function automatic void runs_truncated_by_core();
    RunRecord run;
    run = current_run();
    if (run != null) run.counts_void = 1;
    foreach (runs[i]) if (runs[i].checked == 0) runs[i].counts_void = 1;
  endfunction

  // Close runs that a reset cut off once their writes have settled
  task automatic settle_truncated();
    wait_core(400);
    foreach (runs[i]) if (runs[i].ended && runs[i].truncated && !runs[i].final_writes) finalize_truncated(runs[i]);
  endtask

  // Allowances over the bins that the resampler reaches from now on
  function automatic int bin_now();
    RunRecord run;
    run = current_run();
    if (run == null) return 0;
    return run.bin_list.size();
  endfunction

  function automatic void allow_fillers(bit on);
    RunRecord run;
    run = current_run();
    if (run == null) return;
    if (on) begin
      run.filler_from = bin_now() > 64 ? bin_now() - 64 : 0;
      run.filler_to = NEVER;
    end
    else run.filler_to = bin_now() + 256;
  endfunction

  function automatic void allow_drops(bit on);
    RunRecord run;
    run = current_run();
    if (run == null) return;
    if (on) begin
      run.drop_from = bin_now() > 64 ? bin_now() - 64 : 0;
      run.drop_to = NEVER;
    end
    else run.drop_to = bin_now() + 512;
  endfunction

  // Demand every prior from the bins that are requested from now on
  function automatic void require_priors(bit on);
    RunRecord run;
    run = current_run();
    if (run == null) return;
    if (on) begin
      run.prior_from = bin_now() + PREFETCH_LEAD + 96;
      run.prior_to = NEVER;
    end
    else run.prior_to = bin_now();
  endfunction

  task automatic write_weights_body();
    for (int c = 0; c < CHANNELS; c++)
      for (int d = 0; d < 4; d++)
        write_reg(REG_WEIGHT + 12'(16 * c + 4 * d), 32'(draw(16'h6000)));
  endtask

  task automatic reset_samples_domain();
    data_salt = mix(data_salt);
  endtask

  // Sequence steps, each served by one process so that its code exists once
  localparam int STEP_POWER_ON = 0;
  localparam int STEP_CONFIGURE = 1;
  localparam int STEP_ARM = 2;
  localparam int STEP_FINISH = 3;
  localparam int STEP_COUNTERS = 4;
  localparam int STEP_CONFIG = 5;
  localparam int STEP_TABLE = 6;
  localparam int STEP_WEIGHTS = 7;
  localparam int STEP_IDLE = 8;

  int step_kind;
  int step_values [4];
  string step_text;
  bit step_go;
  bit step_done;

  task automatic step(int kind, string text, int a, int b, int c, int d);
    while (step_go) @(posedge clk_core);
    step_kind = kind;
    step_text = text;
    step_values = '{a, b, c, d};
    step_done = 0;
    step_go = 1;
    while (!step_done) @(posedge clk_core);
  endtask

  task automatic step_server();
    forever begin
      while (!step_go) @(posedge clk_core);
      case (step_kind)
        STEP_POWER_ON: power_on_body();
        STEP_CONFIGURE: configure_body(step_values[0], step_values[1] != 0, step_values[2], step_values[3]);
        STEP_ARM: arm_run_body();
        STEP_FINISH: finish_run_body(step_text);
        STEP_COUNTERS: check_counters_body(step_text);
        STEP_CONFIG: check_config_body(step_text);
        STEP_TABLE: fill_table_body(step_values[0]);
        STEP_WEIGHTS: write_weights_body();
        STEP_IDLE: wait_idle_body(step_values[0]);
        default: ;
      endcase
      step_go = 0;
      step_done = 1;
    end
  endtask

  task automatic power_on();
    step(STEP_POWER_ON, "", 0, 0, 0, 0);
  endtask

  task automatic configure(int grid, bit flag, int thresh_level, int shift);
    step(STEP_CONFIGURE, "", grid, int'(flag), thresh_level, shift);
  endtask

  task automatic arm_run();
    step(STEP_ARM, "", 0, 0, 0, 0);
  endtask

  task automatic finish_run(string where);
    step(STEP_FINISH, where, 0, 0, 0, 0);
  endtask

  task automatic check_counters(string where);
    step(STEP_COUNTERS, where, 0, 0, 0, 0);
  endtask

  task automatic check_config(string where);
    step(STEP_CONFIG, where, 0, 0, 0, 0);
  endtask

  task automatic fill_table(int spread);
    step(STEP_TABLE, "", spread, 0, 0, 0);
  endtask

  task automatic write_weights();
    step(STEP_WEIGHTS, "", 0, 0, 0, 0);
  endtask

  task automatic wait_idle(int limit);
    step(STEP_IDLE, "", limit, 0, 0, 0);
  endtask

  // Tests
  task automatic test_workload();
    longint count_before;
    longint count_after;
    longint cycle_before;
    longint cycle_after;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] status;
    real load_from;
    real load_to;
    real idle_from;
    real idle_to;
    power_on();
    write_reg(REG_IDLE_TIMEOUT, 32'd2500);
    configure(2, 0, 4000, 8);
    spindle_start(2, 17.0 / 16.0, 2000);
    arm_run();
    require_priors(1);
    note("workload: filling the three prior revolutions");
    wait_position(3, 64);
    load_from = $realtime;
    read_reg(REG_BIN_COUNT, data, resp);
    cycle_before = core_cycle;
    count_before = longint'(data);
    note("workload: sustained window");
    wait_core(16000);
    read_reg(REG_BIN_COUNT, data, resp);
    cycle_after = core_cycle;
    count_after = longint'(data);
    load_to = $realtime;
    $display("FIGURE bins_per_kcycle %0.2f", real'(count_after - count_before) * 1000.0 / real'(cycle_after - cycle_before));
    if (latency_checks == 0) fail("no record was timed against its burst's write request");
    $display("FIGURE load_from_ns %0.1f", load_from);
    $display("FIGURE load_to_ns %0.1f", load_to);

    // Stop the spindle and let the block go idle
    note("workload: spindle stopped");
    spindle_on = 0;
    count_unknown[COUNT_OVERFLOW] = 1;
    sticky_unknown[STICKY_OVERFLOW] = 1;
    wait_core(2600);
    end_model_run(0);
    interp.forget_period();
    wait_idle(20000);
    idle_from = $realtime;
    wait_core(12000);
    idle_to = $realtime;
    $display("FIGURE idle_from_ns %0.1f", idle_from);
    $display("FIGURE idle_to_ns %0.1f", idle_to);
    check_counters("workload");
  endtask

  task automatic wait_idle_body(int limit);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    do begin
      wait_core(50);
      read_status(status);
    end while (!status[2] && core_cycle < start + limit);
    if (!status[2]) fail($sformatf("STATUS.idle was not set (STATUS %h)", status));
    else if (status[0] || status[3]) fail($sformatf("STATUS %h shows running or drain while idle", status));
    idle_expected = 1;
    note("idle");
  endtask

  // Reset of one domain alone in mid-traffic, swept over release phases
  task automatic test_reset_core();
    power_on();
    dram_read_ready = 80;
    dram_latency = 40;
    configure(1, 0, 3000, 6);
    spindle_start(1, 17.0 / 16.0 * 0.9, 1700);
    arm_run();
    for (int j = 0; j < 6; j++) begin
      wait_position(1, 700 + 97 * j);
      note($sformatf("core reset alone, phase %0d", j));
      if (j == 0)
        fork
          table_access_in_core_reset();
        join_none
      pulse_reset(0, 32, 0.31 + 1.57 * real'(j));
      settle_truncated();
      while (!interp.in_run) @(posedge clk_core);
    end
    wait_position(1, 1400);
    finish_run("core resets");
    table_access_meets_core_reset();
  endtask

  task automatic table_access_in_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    wait_core(6);
    write_reg(REG_LINE_TABLE + 12'h10, 32'h0102_0304);
    read_reg(REG_LINE_TABLE + 12'h10, data, resp);
    if (resp != RESP_SLVERR) fail($sformatf("line table read during a core reset answered %0d", resp));
  endtask

  // Line table accesses that a core reset meets, swept over the access
  task automatic table_access_meets_core_reset();
    int outcome [2][2];
    int written;
    outcome = '{'{0, 0}, '{0, 0}};
    written = 0;
    note("line table accesses meeting a core reset");
    for (int offset = 0; offset < 16; offset++)
      for (int kind = 0; kind < 4; kind++) begin
        bit is_write;
        int word;
        logic [11:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [1:0] write_resp;
        logic [31:0] data;
        logic [1:0] read_resp;
        logic [1:0] resp;
        bit aborted;
        is_write = kind[0];
        word = draw(512);
        address = REG_LINE_TABLE + 12'(4 * word);

        // Plain read before every other trial
        if (kind[1]) check_reg(address);
        old_value = regs.line_table[word];
        new_value = 32'(noise());
        fork
          axi_access(is_write, address, new_value, 4'hF, !is_write, address, 0, write_resp, data, read_resp, aborted);
          begin
            while (!axi_busy) @(posedge clk_core);
            wait_core(offset);
            pulse_reset(0, 32, 0.3);
          end
        join
        wait_core(20);

        // Check the answer and the word afterwards
        resp = is_write ? write_resp : read_resp;
        if (aborted || (resp != RESP_OKAY && resp != RESP_SLVERR))
          fail($sformatf("table %s meeting a core reset %0d cycles in answered %0d", is_write ? "write" : "read", offset, resp));
        else outcome[is_write][resp == RESP_SLVERR]++;
        if (!is_write && resp == RESP_OKAY && data != old_value)
          fail($sformatf("table read meeting a core reset gave %h, the table holds %h", data, old_value));
        if (is_write) begin
          read_reg(address, data, read_resp);
          if (read_resp != RESP_OKAY) fail($sformatf("table read after a core reset answered %0d", read_resp));
          else if (data == new_value) begin
            regs.line_table[word] = new_value;
            if (write_resp == RESP_SLVERR) written++;
          end
          else if (data != old_value || write_resp == RESP_OKAY)
            fail($sformatf("table word %0d is %h after a write of %h answered %0d, before it held %h", word, data, new_value, write_resp, old_value));
        end
      end
    note($sformatf("table reads: %0d OKAY, %0d SLVERR; table writes: %0d OKAY, %0d SLVERR, %0d of these written",
                   outcome[0][0], outcome[0][1], outcome[1][0], outcome[1][1], written));
    if (outcome[0][1] == 0 || outcome[1][1] == 0) fail("no table access met a core reset");
  endtask

  task automatic test_reset_smp();
    power_on();
    configure(0, 0, 3000, 6);
    spindle_start(0, 17.0 / 16.0 * 0.7, 1700);
    arm_run();
    for (int j = 0; j < 6; j++) begin
      wait_position(1, 700 + 97 * j);
      note($sformatf("sample reset alone, phase %0d", j));
      pulse_reset(1, 32, 0.29 + 1.61 * real'(j));
      reset_samples_domain();
      settle_truncated();
      while (smp_count < 16) @(posedge clk_core);
      spindle_start(0, 17.0 / 16.0 * 0.7, enc_line);
      while (!interp.in_run) @(posedge clk_core);
    end
    wait_position(1, 1400);
    finish_run("sample resets");
  endtask

  task automatic test_reset_cfg();
    logic [1:0] write_resp;
    logic [31:0] data;
    logic [1:0] read_resp;
    bit aborted;
    power_on();
    configure(2, 0, 3000, 6);
    spindle_start(2, 17.0 / 16.0 * 0.9, 1700);
    arm_run();
    wait_position(1, 900);

    // Register reset alone, with an access in the first cycle after it
    note("register reset alone");
    fork
      pulse_reset(2, 16, 0.47);
      begin
        wait_core(4);
        axi_access(1, REG_WEIGHT, 32'h1234, 4'hF, 1, REG_ID, 0, write_resp, data, read_resp, aborted);
      end
    join
    axi_access(1, REG_WEIGHT + 12'h4, 32'h2345, 4'hF, 1, REG_ID, 0, write_resp, data, read_resp, aborted);
    if (aborted || write_resp != RESP_OKAY || read_resp != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("access after the register reset: write %0d, read %0d of %h", write_resp, read_resp, data));
    else apply_write(REG_WEIGHT + 12'h4, 32'h2345, 4'hF, write_resp);
    settle_truncated();
    check_config("after the register reset");
    check_counters("register reset");
    configure(2, 0, 3000, 6);
    arm_run();
    wait_position(1, 800);

    // All three resets together at their minimum lengths
    note("all resets together");
    #(0.37);
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    spindle_on = 0;
    end_model_run(1);
    runs_truncated_by_core();
    interp.clear();
    regs.reset();
    core_enabled = 0;
    foreach (expected_count[i]) begin
      expected_count[i] = 0;
      count_slack[i] = 0;
    end
    expected_sticky = 6'd0;
    #(32.5 * smp_period);
    rst_cfg_n = 1;
    #(0.29);
    rst_smp_n = 1;
    #(1.9);
    rst_core_n = 1;
    reset_samples_domain();
    settle_truncated();
    check_config("after all resets");
    configure(2, 0, 3000, 6);
    spindle_start(2, 17.0 / 16.0 * 0.9, 1700);
    arm_run();
    wait_position(1, 1200);
    finish_run("all resets");
  endtask

  task automatic check_config_body(string where);
    check_reg(REG_ID);
    check_reg(REG_CTRL);
    check_reg(REG_GRID);
    check_reg(REG_IDLE_TIMEOUT);
    check_reg(REG_CORR_SHIFT);
    check_reg(REG_DRAM_BASE);
    check_reg(REG_BASE_SHIFT);
    for (int c = 0; c < CHANNELS; c++) check_reg(REG_THRESH + 12'(4 * c));
    for (int i = 0; i < 16; i++) check_reg(REG_WEIGHT + 12'(4 * i));
    note($sformatf("%s: registers checked", where));
  endtask

  // Write back-pressure, overflow and the read-after-write interlock
  task automatic test_dram_write();
    power_on();
    configure(0, 0, 3000, 7);
    spindle_start(0, 17.0 / 16.0, 1700);
    arm_run();
    wait_position(1, 200);
    note("write back-pressure below overflow");
    dram_data_period = 64;
    dram_data_low = 1;
    wait_core(640);
    dram_data_period = 0;
    wait_position(2, 100);
    note("write back-pressure with overflow");
    lead_check = 0;
    dram_data_period = 16;
    dram_data_low = 3;
    wait_core(900);
    dram_data_period = 0;
    wait_position(4, 100);
    note("write requests held");
    dram_write_hold = 1;
    wait_core(1500);
    dram_write_hold = 0;
    wait_position(6, 600);

    // Release the requests just after a dropped burst's first bin, so that the writer empties before the next burst
    note("write requests held at a fifth of the rate");
    spindle_rate(0, 17.0 / 16.0 * 0.2);
    wait_core(600);
    for (int k = 0; k < 4; k++) begin
      dram_write_hold = 1;
      wait_core(400);
      while (bin_now() % BURST_BINS != 4) @(posedge clk_core);
      dram_write_hold = 0;
      wait_core(500);
    end
    finish_run("DRAM write");
  endtask

  // Long return latency and late returns
  task automatic test_dram_read();
    power_on();
    configure(1, 1, 2000, 15);
    spindle_start(1, 17.0 / 16.0 * 0.95, 1700);
    arm_run();
    wait_position(1, 300);
    note("read ready and return gaps");
    dram_read_ready = 60;
    dram_return_gap = 15;
    wait_position(1, 900);
    dram_read_ready = 100;
    dram_return_gap = 0;
    note("return latency 1100 cycles");
    dram_latency = 1100;
    wait_core(2600);
    dram_latency = 30;
    note("return latency back to 30 cycles");
    wait_position(3, 1000);
    finish_run("DRAM read");
  endtask

  // Five revolutions at G = 0, setting changes, a grid change and G = 8
  task automatic test_grid();
    logic [1:0] resp;
    int runs_before;
    logic [15:0] near_one [4];
    power_on();
    configure(0, 0, 2500, 5);
    spindle_start(0, 17.0 / 16.0 * 0.9, 1700);
    arm_run();
    require_priors(1);
    wait_position(2, 1000);
    note("weights change in revolution 2");
    write_weights();
    wait_position(3, 1000);
    note("thresholds and baseline shift change in revolution 3");
    for (int c = 0; c < CHANNELS; c++) write_reg(REG_THRESH + 12'(4 * c), 32'(draw(4000)));
    write_reg(REG_BASE_SHIFT, 32'd3);
    wait_position(4, 400);
    spindle_rate(0, 17.0 / 16.0 * 0.45);
    wait_position(4, 1500);
    note("grid changes to 1 at the next index edge");
    runs_before = runs.size();
    write_reg(REG_GRID, 32'd1);
    while (runs.size() == runs_before) @(posedge clk_core);
    wait_position(1, 300);
    finish_run("grid 0 and 1");

    note("grid 8");
    write_reg(REG_GRID, 32'd15);
    check_reg(REG_GRID);
    configure(8, 0, 2500, 8);
    spindle_start(8, 17.0 / 16.0, 2030);
    arm_run();
    wait_position(0, 24);
    finish_run("grid 8");

    // Every threshold at 0, so that the records show the sums bit for bit
    note("weights near full scale, thresholds 0");
    write_reg(REG_GRID, 32'd0);
    write_reg(REG_BASE_SHIFT, 32'd2);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < 4; d++) write_reg(REG_WEIGHT + 12'(16 * c + 4 * d), 32'(16'hC000 + draw(16'h4000)));
      write_reg(REG_THRESH + 12'(4 * c), 32'd0);
    end
    spindle_start(0, 17.0 / 16.0 * 0.9, 1700);
    arm_run();
    require_priors(1);
    wait_position(3, 1600);
    finish_run("full-scale weights");

    // Full-scale data and weights just below 1.0 leave each sum's fraction a few LSBs above zero, so that
    // a bit lost in a low column of the weighting tree changes the sum. One channel at a time has a weight,
    // and with the slowest baseline its sum shows in every record of the revolution.
    note("full-scale data, weights just below 1.0");
    write_reg(REG_BASE_SHIFT, 32'd15);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < 4; d++) write_reg(REG_WEIGHT + 12'(16 * c + 4 * d), 32'd0);
      write_reg(REG_THRESH + 12'(4 * c), 32'd0);
    end
    data_mode = DATA_FULL;
    near_one = '{16'h3FFF, 16'h3FFA, 16'h3FF8, 16'h3FF6};
    spindle_start(0, 17.0 / 16.0 * 0.9, 1700);
    arm_run();
    for (int r = 1; r <= 4 * CHANNELS; r++) begin
      wait_position(r - 1, 1000);
      if (r > 1) write_reg(REG_WEIGHT + 12'(16 * ((r - 2) % CHANNELS)), 32'd0);
      write_reg(REG_WEIGHT + 12'(16 * ((r - 1) % CHANNELS)), 32'(near_one[(r - 1) / CHANNELS]));
    end
    wait_position(4 * CHANNELS, 600);
    finish_run("full-scale data");
    data_mode = DATA_NORMAL;
  endtask

  // Event back-pressure and overflow
  task automatic test_events();
    power_on();
    configure(1, 0, 1500, 6);
    spindle_start(1, 17.0 / 16.0 * 0.95, 1800);
    arm_run();
    require_priors(1);
    wait_position(0, 600);
    note("event back-pressure");
    evt_low_percent = 15;
    evt_ready_mode = 1;
    wait_core(1500);
    evt_ready_mode = 0;
    wait_position(1, 0);
    note("event overflow");
    allow_drops(1);
    for (int k = 0; k < 6; k++) begin
      evt_ready_mode = 2;
      wait_core(2);
      // The first records after a long stall are the full event FIFO
      if (k == 0) first_gap_expected = records_sent + EVENT_DEPTH;
      wait_core(k == 0 ? 400 : 120);
      evt_ready_mode = 0;
      wait_core(100);
    end
    allow_drops(0);
    wait_position(1, 1500);
    finish_run("events");
  endtask

  // Clear STICKY bit 5 as a train of filler bins ends, with a COUNT_CLEAR just before as the reference.
  // The resampler emits at most one bin per cycle, so a GAP_COUNT of at least the core cycles between
  // the two clears, less one, proves a filler in the STICKY write's cfg cycle or later, and the bit must stay set.
  task automatic sticky_gap_trial(int offset, output int count, output int spacing);
    longint edge_at;
    longint reference_start;
    longint edges_before;
    logic [31:0] count_first;
    logic [31:0] count_last;
    logic [31:0] sticky;
    logic [1:0] resp;

    // Hold the next edge past the FIFO's overflow, on the parity that puts the reference on a cfg edge
    edges_before = edge_number;
    edge_lag = default_lag + 32;
    edge_parity = int'((axi_start_cycle - longint'(offset)) & 1);
    while (edge_number == edges_before) @(posedge clk_core);
    edge_at = last_edge_cycle;
    edge_lag = default_lag;
    edge_parity = -1;

    // Send the reference clear and the STICKY clear
    while (core_cycle < edge_at + offset - 1) @(posedge clk_core);
    write_reg(REG_COUNT_CLEAR, 32'h0);
    reference_start = axi_start_cycle;
    write_reg(REG_STICKY, 32'h20);
    spacing = int'(axi_start_cycle - reference_start);

    // Read the count on both sides of STICKY
    wait_core(300);
    read_reg(REG_GAP_COUNT, count_first, resp);
    read_reg(REG_STICKY, sticky, resp);
    read_reg(REG_GAP_COUNT, count_last, resp);
    count = int'(count_first);
    note($sformatf("sticky trial: reference clear %0d cycles after the edge, %0d fillers after it, STICKY clear %0d cycles later, STICKY %h",
                   reference_start - edge_at, count_first, spacing, sticky));
    if (count_first >= 32'(spacing - 1) && !sticky[STICKY_GAP])
      fail($sformatf("STICKY bit 5 was cleared, though %0d fillers followed a COUNT_CLEAR %0d cycles before the STICKY write", count_first, spacing));
    if (count_last == 32'd0 && sticky[STICKY_GAP])
      fail("STICKY bit 5 is set, though no filler followed the COUNT_CLEAR before the STICKY write");
  endtask

  // Register map, AXI collisions and the line table
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] status;
    bit aborted;
    logic [11:0] unmapped [6];
    power_on();
    note("reset values");
    check_config("after power-on");
    read_status(status);
    if (status != 32'd0) fail($sformatf("STATUS after power-on is %h", status));
    check_counters("power-on");

    note("field masks");
    write_reg(REG_GRID, 32'd15);
    check_reg(REG_GRID);
    write_reg(REG_GRID, 32'h13);
    check_reg(REG_GRID);
    write_reg(REG_BASE_SHIFT, 32'hFF);
    check_reg(REG_BASE_SHIFT);
    write_reg(REG_CORR_SHIFT, 32'hFF);
    check_reg(REG_CORR_SHIFT);
    write_reg(REG_DRAM_BASE, 32'h1234_5678);
    check_reg(REG_DRAM_BASE);
    write_reg(REG_IDLE_TIMEOUT, 32'hFFFF_FFFF);
    check_reg(REG_IDLE_TIMEOUT);
    write_reg(REG_THRESH + 12'h8, 32'hFFFF_FFFF);
    check_reg(REG_THRESH + 12'h8);
    write_reg(REG_WEIGHT + 12'h24, 32'h0001_2345);
    check_reg(REG_WEIGHT + 12'h24);
    write_reg(REG_CTRL, 32'hFFFF_FFFE);
    check_reg(REG_CTRL);

    note("byte strobes");
    write_reg(REG_WEIGHT + 12'h18, 32'hAAAA_AAAA, 4'h1);
    check_reg(REG_WEIGHT + 12'h18);
    write_reg(REG_WEIGHT + 12'h18, 32'h5555_5555, 4'h2);
    check_reg(REG_WEIGHT + 12'h18);
    write_reg(REG_IDLE_TIMEOUT, 32'h0012_3456, 4'h4);
    check_reg(REG_IDLE_TIMEOUT);
    write_reg(REG_THRESH, 32'h000F_0000, 4'hB);
    check_reg(REG_THRESH);
    write_reg(REG_LINE_TABLE + 12'h20, 32'hA1B2_C3D4, 4'h6);
    check_reg(REG_LINE_TABLE + 12'h20);
    write_reg(REG_LINE_TABLE + 12'h7FC, 32'h0102_0304, 4'h9);
    check_reg(REG_LINE_TABLE + 12'h7FC);

    note("unmapped and read-only addresses");
    unmapped = '{12'h038, 12'h03C, 12'h09C, 12'h0A0, 12'h400, 12'h7FC};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      check_reg(unmapped[i]);
    end

    // Follow the error responses with table accesses, whose responses wait for the table
    check_reg(REG_LINE_TABLE + 12'h20);
    write_reg(REG_LINE_TABLE + 12'h24, 32'h1234_5678);
    check_reg(REG_LINE_TABLE + 12'h24);
    write_reg(REG_ID, 32'h0);
    check_reg(REG_ID);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_BIN_COUNT, 32'hFFFF_FFFF);
    read_status(status);
    if (status != 32'd0) fail($sformatf("STATUS is %h after a write to it", status));
    check_counters("read-only writes");

    note("collisions");
    axi_access(1, REG_WEIGHT + 12'h8, 32'h0BEE, 4'hF, 1, REG_WEIGHT + 12'h8, 0, write_resp, data, read_resp, aborted);
    if (write_resp != RESP_OKAY || read_resp != RESP_OKAY || data != 32'h0BEE) fail($sformatf("read beside a write of the same register gave %h", data));
    apply_write(REG_WEIGHT + 12'h8, 32'h0BEE, 4'hF, write_resp);
    axi_access(1, REG_THRESH + 12'h4, 32'h0_1234, 4'hF, 1, REG_WEIGHT + 12'h8, 0, write_resp, data, read_resp, aborted);
    if (write_resp != RESP_OKAY || data != 32'h0BEE) fail($sformatf("read beside a write of another register gave %h", data));
    apply_write(REG_THRESH + 12'h4, 32'h0_1234, 4'hF, write_resp);
    for (int delay = -4; delay <= 4; delay += 2) begin
      axi_access(1, REG_WEIGHT + 12'h30, 32'(16'h100 + delay + 4), 4'hF, 0, 12'h0, delay, write_resp, data, read_resp, aborted);
      if (write_resp != RESP_OKAY) fail($sformatf("write with data %0d cycles apart answered %0d", delay, write_resp));
      apply_write(REG_WEIGHT + 12'h30, 32'(16'h100 + delay + 4), 4'hF, write_resp);
      check_reg(REG_WEIGHT + 12'h30);
    end
    bready_delay = 3;
    check_reg(REG_WEIGHT + 12'h30);
    write_reg(REG_WEIGHT + 12'h34, 32'h1357);
    check_reg(REG_WEIGHT + 12'h34);
    bready_delay = 0;

    note("a run with line corrections");
    write_reg(REG_DRAM_BASE, 32'h5A00_0000);
    write_reg(REG_CORR_SHIFT, 32'd2);
    write_reg(REG_IDLE_TIMEOUT, 32'h0F_4240);
    fill_table(16);
    configure(2, 0, 3000, 8);
    spindle_start(2, 17.0 / 16.0 * 0.9, 1900);
    arm_run();
    wait_position(0, 1000);
    read_status(status);
    if (status[0] != 1'b1 || status[7:4] != 4'd2 || status[19:8] != 12'd0)
      fail($sformatf("STATUS in revolution 0 at G = 2 is %h", status));
    note("line table while running");
    write_reg(REG_LINE_TABLE + 12'h14, 32'h7F7F_7F7F);
    check_reg(REG_LINE_TABLE + 12'h14);
    check_reg(REG_LINE_TABLE + 12'h3F0);
    wait_position(1, 1000);
    read_status(status);
    if (status[0] != 1'b1 || status[19:8] != 12'd1) fail($sformatf("STATUS in revolution 1 is %h", status));
    note("index error");
    interp.restart_on_error = 1;
    wait_line(1200);
    enc_line = 0;
    wait_line(40);
    finish_run("index error");
    interp.restart_on_error = 0;

    note("count clear while counting");
    spindle_start(2, 17.0 / 16.0 * 0.9, 1950);
    arm_run();
    wait_position(0, 600);
    write_reg(REG_COUNT_CLEAR, 32'h0);
    read_reg(REG_BIN_COUNT, data, read_resp);
    if (data > 32'd64) fail($sformatf("BIN_COUNT is %0d just after COUNT_CLEAR", data));
    foreach (count_unknown[i]) count_unknown[i] = 1;
    finish_run("count clear");
    foreach (count_unknown[i]) count_unknown[i] = 0;

    note("enable cleared in mid-run");
    spindle_start(2, 17.0 / 16.0 * 0.9, 1950);
    arm_run();
    wait_position(0, 700);
    write_reg(REG_CTRL, 32'h0);
    end_model_run(1);
    read_status(status);
    if (status[0]) fail($sformatf("STATUS %h: still running just after the enable was cleared", status));
    spindle_on = 0;
    settle_truncated();
    check_counters("enable cleared");

    note("sticky clear against sample gaps");
    foreach (count_unknown[i]) count_unknown[i] = 1;
    sticky_unknown = 6'h3F;
    configure(8, 0, 3000, 8);
    spindle_start(8, 17.0 / 16.0 * 0.5, 2030);
    adc_percent = 50;
    arm_run();
    allow_fillers(1);
    // Move the clears so that the STICKY clear meets the last filler of the next train
    begin
      int offset;
      int count;
      int spacing;
      offset = 16;
      for (int k = 0; k < 12; k++) begin
        sticky_gap_trial(offset, count, spacing);
        if (count == 0) offset -= 5;
        else offset += count + 1 - spacing;
        if (offset < 4) offset = 4;
      end
    end
    allow_fillers(0);
    adc_percent = 100;
    wait_core(2000);
    finish_run("sticky clear");
    sticky_unknown = 6'h00;
    foreach (count_unknown[i]) count_unknown[i] = 0;

    note("strobes that miss the field");
    write_reg(REG_CTRL, 32'h0000_0001, 4'hE);
    check_reg(REG_CTRL);
    write_reg(REG_GRID, 32'h0000_0005, 4'hE);
    check_reg(REG_GRID);
    write_reg(REG_CORR_SHIFT, 32'h0000_0006, 4'hE);
    check_reg(REG_CORR_SHIFT);
    write_reg(REG_DRAM_BASE, 32'hA500_0000, 4'h7);
    check_reg(REG_DRAM_BASE);
    write_reg(REG_BASE_SHIFT, 32'h0000_0003, 4'hE);
    check_reg(REG_BASE_SHIFT);
    check_reg(REG_COUNT_CLEAR);

    note("responses held by the master");
    bready_delay = 12;
    write_reg(REG_WEIGHT + 12'h38, 32'h2468);
    check_reg(REG_WEIGHT + 12'h38);
    write_reg(12'h03C, 32'h1);
    check_reg(12'h03C);
    bready_delay = 0;
  endtask

  // Sample clock fast by 100 ppm, encoder lag at the bound and beyond
  task automatic test_clocks();
    logic [31:0] data;
    logic [1:0] resp;
    longint start;
    power_on();
    note("sample clock fast by 100 ppm, demand 0.2% above capacity");
    smp_period = 9.999;
    configure(3, 0, 3000, 8);
    spindle_start(3, 17.0 / 16.0 * 1.002, 2030);
    arm_run();
    allow_fillers(1);
    start = core_cycle;
    do begin
      wait_core(300);
      read_reg(REG_STICKY, data, resp);
    end while (!data[STICKY_OVERFLOW] && core_cycle < start + 60000);
    if (!data[STICKY_OVERFLOW]) fail("no sample overflow at 0.2% above capacity");
    note("sample overflow flagged; demand back to 0.97");
    spindle_rate(3, 17.0 / 16.0 * 0.97);
    wait_core(3000);
    allow_fillers(0);
    wait_position(1, 400);
    finish_run("fast sample clock");
    smp_period = 10.0;

    note("encoder lag at the bound");
    configure(0, 0, 3000, 8);
    spindle_start(0, 17.0 / 16.0 * 0.7, 1800);
    arm_run();
    wait_position(1, 200);
    edge_lag = 3;
    wait_position(1, 900);
    note("encoder lag beyond the bound");
    allow_fillers(1);
    edge_lag = 24;
    wait_position(1, 1100);
    edge_lag = default_lag;
    wait_core(600);
    allow_fillers(0);
    wait_position(3, 600);
    finish_run("encoder lag");

    test_mode_captures();
  endtask

  // One capture: shift with scan_clk held low, then the controllers' pulses
  task automatic capture_sequence();
    scan_pass = 0;
    while (scan_clk) #1.0;
    #100.0;
    scan_en = 1;
    #200.0;
    scan_en = 0;
    #400.0;
    scan_pass = 1;
  endtask

  // Assert every reset, in test mode from then on, and release them with the cfg domain on scan_clk
  task automatic test_mode_reset();
    #(0.37);
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    spindle_on = 0;
    interp.clear();
    regs.reset();
    core_enabled = 0;
    enable_cycle = core_cycle;
    foreach (expected_count[i]) begin
      expected_count[i] = 0;
      count_slack[i] = 0;
    end
    expected_sticky = 6'd0;
    scan_pass = 0;
    scan_follow = 1;
    wait_core(40);
    @(negedge clk_cfg);
    #1.0;
    test_mode = 1;
    wait_core(4);
    #(0.29);
    rst_cfg_n = 1;
    rst_smp_n = 1;
    rst_core_n = 1;
    #100.0;
    scan_pass = 1;
  endtask

  // Test mode from reset: the cfg domain on scan_clk and two core cycles per capture.
  // The captures needed to reach the idle time-out differ by exactly 3 between IDLE_TIMEOUT 7 and 13
  // only if every capture gives two core cycles, whatever the delay from the time-out to STATUS.drain.
  task automatic test_mode_captures();
    logic [31:0] status;
    int first [2];
    int timeout;
    int latency;
    int captures;
    for (int i = 0; i < 2; i++) begin
      timeout = i == 0 ? 7 : 13;
      note($sformatf("test mode: all resets, then captures with IDLE_TIMEOUT %0d", timeout));
      test_mode_reset();

      // Time the first access after the resets against the next, since no synchronizer may delay it
      check_reg(REG_ID);
      latency = axi_cycles;
      check_reg(REG_ID);
      if (axi_cycles != latency)
        fail($sformatf("the first AXI access after the resets took %0d cycles and the next %0d, though the reset follows its pin in test mode", latency, axi_cycles));

      // Registers on scan_clk, with the core not clocked since its reset
      write_reg(REG_IDLE_TIMEOUT, 32'(timeout));
      check_reg(REG_IDLE_TIMEOUT);
      read_status(status);
      if (status != 32'd0) fail($sformatf("STATUS %h in test mode before any capture", status));

      // Capture until the time-out shows
      captures = 0;
      do begin
        capture_sequence();
        captures++;
        read_status(status);
        if (status[1:0] != 2'b00) fail($sformatf("STATUS %h: running or armed in test mode with the enable clear", status));
        if (2 * captures < timeout && status[3:2] != 2'b00)
          fail($sformatf("STATUS %h after %0d captures: drain or idle before %0d core cycles", status, captures, timeout));
      end while (status[3:2] == 2'b00 && captures < 24);
      first[i] = captures;
      note($sformatf("IDLE_TIMEOUT %0d: STATUS %h after %0d captures", timeout, status, captures));

      // Let the drain finish
      while (!status[2] && captures < 48) begin
        capture_sequence();
        captures++;
        read_status(status);
      end
      if (!status[2] || status[3]) fail($sformatf("STATUS %h: not idle after %0d captures with nothing to drain", status, captures));
    end
    if (first[1] - first[0] != 3)
      fail($sformatf("the idle time-out showed after %0d captures at 7 core cycles and %0d at 13, two cycles per capture give 3 more", first[0], first[1]));
  endtask

  // Spindle stop with the host and DRAM stalled, idle, restart
  task automatic test_idle();
    logic [31:0] status;
    power_on();
    write_reg(REG_IDLE_TIMEOUT, 32'd1500);
    configure(1, 0, 2000, 8);
    spindle_start(1, 17.0 / 16.0 * 0.9, 1700);
    arm_run();
    require_priors(1);
    wait_position(1, 1500);
    note("host stalls, spindle stops, DRAM stalls");
    require_priors(0);
    allow_drops(1);
    evt_ready_mode = 2;
    wait_core(25);
    spindle_on = 0;
    dram_stall = 1;
    count_unknown[COUNT_OVERFLOW] = 1;
    sticky_unknown[STICKY_OVERFLOW] = 1;
    wait_core(1800);
    end_model_run(0);
    interp.forget_period();
    read_status(status);
    if (!status[3] || status[2] || status[0]) fail($sformatf("STATUS %h: drain expected while DRAM and host stall", status));
    note("DRAM resumes");
    dram_stall = 0;
    wait_core(400);
    read_status(status);
    if (!status[3] || status[2]) fail($sformatf("STATUS %h: drain expected while the host stalls", status));
    note("host resumes");
    evt_ready_mode = 0;
    wait_idle(5000);
    wait_core(3000);
    note("spindle restarts");
    spindle_start(1, 17.0 / 16.0 * 0.9, 1800);
    while (!interp.in_run) @(posedge clk_core);
    wait_position(1, 1200);
    finish_run("idle");
  endtask

  // A run with every source of variation at once
  task automatic test_mixed();
    power_on();
    adc_percent = 93;
    adc_pause_rate = 20;
    edge_jitter = 12;
    bready_delay = 2;
    dram_read_ready = 75;
    dram_return_gap = 10;
    dram_latency = 60;
    write_reg(REG_CORR_SHIFT, 32'd1);
    write_reg(REG_DRAM_BASE, 32'hC300_0000);
    fill_table(6);
    configure(1, 0, 2500, 6);
    spindle_start(1, 17.0 / 16.0 * 0.85, 1800);
    arm_run();
    require_priors(1);
    evt_low_percent = 10;
    evt_ready_mode = 1;
    wait_position(3, 1000);
    finish_run("mixed");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_smp": test_reset_smp();
      "reset_cfg": test_reset_cfg();
      "dram_write": test_dram_write();
      "dram_read": test_dram_read();
      "grid": test_grid();
      "events": test_events();
      "registers": test_registers();
      "clocks": test_clocks();
      "idle": test_idle();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("demand=%f", demand_scale)) demand_scale = 1.0;
    if (!$value$plusargs("lag=%d", default_lag)) default_lag = 2;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.4117;
    smp_period = 10.0;
    watchdog_cycles = 400000;
    draw_state = mix(64'(seed) ^ 64'h5EED_0000);
    noise_state = mix(64'(seed) ^ 64'h0123_4567);
    data_salt = mix(64'(seed) ^ 64'hDA7A);
    jitter_salt = mix(64'(seed) ^ 64'h7177);
    dram_seed = 32'(mix(64'(seed))) | 32'h1;
    failures = 0;
    core_cycle = 0;
    clk_core = 0;
    clk_cfg = 0;
    clk_smp = 0;
    scan_clk = 0;
    scan_follow = 0;
    scan_pass = 0;
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_cfg_n = 0;
    adc_valid = 0;
    adc_data = 64'd0;
    enc_valid = 0;
    enc_index = 0;
    enc_time = 32'd0;
    evt_ready = 1;
    evt_ready_mode = 0;
    evt_low_percent = 0;
    axi_awvalid = 0;
    axi_awaddr = 12'd0;
    axi_wvalid = 0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 12'd0;
    axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 16'd0;
    dram_latency = 24;
    dram_read_ready = 100;
    dram_return_gap = 0;
    dram_write_hold = 0;
    dram_data_period = 0;
    dram_data_low = 0;
    dram_stall = 0;
    regs = new();
    interp = new();
    core_enabled = 0;
    enable_cycle = -1000;
    setting_cycle = -1000;
    smp_count = 0;
    adc_stop_at = NEVER;
    adc_percent = 100;
    adc_pause_rate = 0;
    adc_pause_left = 0;
    data_mode = DATA_NORMAL;
    ramp_start = -1;
    smp_since_release = 0;
    spindle_on = 0;
    spindle_time = 0;
    line_step = 64'd1 << 32;
    enc_line = 1000;
    edge_number = 0;
    edge_lag = default_lag;
    edge_jitter = 0;
    edge_parity = -1;
    last_edge_cycle = 0;
    core_since_release = 0;
    idle_expected = 0;
    write_run = 0;
    read_run = 0;
    check_index = 0;
    return_beat = 0;
    beat_index = 0;
    lead_check = 1;
    records_sent = 0;
    records_taken = 0;
    first_gap_expected = -1;
    monitors_on = 0;
    event_settle = 0;
    write_ready_run = 0;
    ret_ready_low = 0;
    write_blocked = '{1'b1, 1'b1};
    event_path_clear = 1;
    latency_checks = 0;
    foreach (expected_count[i]) begin
      expected_count[i] = 0;
      count_slack[i] = 0;
      count_unknown[i] = 0;
    end
    expected_sticky = 6'd0;
    sticky_unknown = 6'd0;
    axi_lock = 0;
    axi_go = 0;
    axi_done = 0;
    axi_busy = 0;
    step_go = 0;
    step_done = 0;
    bready_delay = 0;
    core_reset_before = 0;
    was_evt_valid = 0;
    was_rd_valid = 0;
    was_wr_valid = 0;
    was_dat_valid = 0;
    was_bvalid = 0;
    was_rvalid = 0;
    cfg_since_release = 0;
    fork
      drive_core_clocks();
      drive_sample_clock();
      drive_scan_clock();
      check_runs();
      step_server();
    join_none
    note($sformatf("test %s, seed %0d, clk_core %0.4f ns", test_name, seed, core_period));
    wait_core(3);
    monitors_on = 1;
    fork
      begin
        wait_core(int'(watchdog_cycles));
        fail($sformatf("watchdog: test %s did not finish in %0d cycles", test_name, watchdog_cycles));
        $finish;
      end
    join_none
    run_test();
    wait_checked();
    note($sformatf("%0d records timed against their write requests", latency_checks));
    if (failures == 0) begin
      note($sformatf("test %s finished after %0d core cycles", test_name, core_cycle));
      $display("BENCH PASS");
    end
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
