// Positano-AVG reference model

package positano_avg_model;

  localparam int CHANNELS = 4;
  localparam int LINES = 2048;
  localparam int MAX_GRID = 8;
  localparam int WINDOW_BINS = 1024;
  localparam int PREFETCH_LEAD = 1008;
  localparam int WRITE_MARGIN = 16;
  localparam int GROUP_BINS = 8;
  localparam int BURST_BINS = 16;
  localparam int WRITER_DEPTH = 32;
  localparam int EVENT_DEPTH = 32;
  localparam int SAMPLE_FIFO_DEPTH = 16;
  localparam logic [31:0] REGION_BYTES = 32'h0040_0000;
  localparam logic [23:0] PERIOD_LIMIT = 24'hFF_FFFF;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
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
  localparam logic [11:0] REG_SMP_OVERFLOW_COUNT = 12'h080;
  localparam logic [11:0] REG_WR_DROP_COUNT = 12'h084;
  localparam logic [11:0] REG_MISSING_COUNT = 12'h088;
  localparam logic [11:0] REG_EVT_DROP_COUNT = 12'h08C;
  localparam logic [11:0] REG_INDEX_ERROR_COUNT = 12'h090;
  localparam logic [11:0] REG_GAP_COUNT = 12'h094;
  localparam logic [11:0] REG_BIN_COUNT = 12'h098;
  localparam logic [11:0] REG_LINE_TABLE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5041_0104;
  localparam logic [31:0] GRID_RESET = 32'd3;
  localparam logic [31:0] IDLE_TIMEOUT_RESET = 32'h000F_4240;
  localparam logic [31:0] BASE_SHIFT_RESET = 32'd8;
  localparam logic [19:0] THRESH_RESET = 20'hF_FFFF;
  localparam logic [15:0] WEIGHT_RESET = 16'h1000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Sticky bits
  localparam int STICKY_OVERFLOW = 0;
  localparam int STICKY_WRITE_DROP = 1;
  localparam int STICKY_EVENT_DROP = 2;
  localparam int STICKY_TABLE_REFUSED = 3;
  localparam int STICKY_INDEX_ERROR = 4;
  localparam int STICKY_GAP = 5;

  // Counter indices
  localparam int COUNT_OVERFLOW = 0;
  localparam int COUNT_WRITE_DROP = 1;
  localparam int COUNT_MISSING = 2;
  localparam int COUNT_EVENT_DROP = 3;
  localparam int COUNT_INDEX_ERROR = 4;
  localparam int COUNT_GAP = 5;
  localparam int COUNT_BIN = 6;
  localparam int COUNTERS = 7;

  typedef enum int {
    KIND_UNMAPPED,
    KIND_ID,
    KIND_CONFIG,
    KIND_STATUS,
    KIND_COUNT_CLEAR,
    KIND_STICKY,
    KIND_COUNTER,
    KIND_LINE_TABLE
  } register_kind_t;

  // Settings copied at each index edge of a run
  typedef struct packed {
    logic [3:0][3:0][15:0] weight;
    logic [3:0][19:0] thresh;
    logic [3:0] base_shift;
    logic [3:0] grid;
  } settings_t;

  // Event record fields
  typedef struct packed {
    logic [3:0] grid;
    logic [19:0] sum;
    logic damaged;
    logic filler;
    logic [2:0] missing;
    logic [3:0] hit;
    logic [11:0] rev;
    logic [18:0] bin;
  } record_t;

  function automatic logic [15:0] lane(logic [63:0] word, int channel);
    return word[16*channel +: 16];
  endfunction

  function automatic int bins_per_revolution(int grid);
    return LINES << grid;
  endfunction

  // Interpolation coefficients
  function automatic void coefficients(input int unsigned mu, output int k0, output int k1, output int k2, output int k3);
    longint m;
    longint m2;
    longint m3;
    m = longint'(mu & 12'hFFF);
    m2 = (m * m) >> 12;
    m3 = (m2 * m) >> 12;
    k0 = int'(-m3 + 2 * m2 - m);
    k1 = int'(3 * m3 - 5 * m2 + 8192);
    k2 = int'(-3 * m3 + 4 * m2 + m);
    k3 = int'(m3 - m2);
  endfunction

  // Round and clamp of the 4-tap sum
  function automatic logic [15:0] round_clamp(longint acc);
    longint y;
    y = (acc + 4096) >>> 13;
    if (y < 0) return 16'd0;
    if (y > 65535) return 16'hFFFF;
    return 16'(y);
  endfunction

  function automatic logic [15:0] interpolate(int unsigned mu, logic [15:0] earlier, logic [15:0] current, logic [15:0] following, logic [15:0] later);
    int k0;
    int k1;
    int k2;
    int k3;
    longint acc;
    coefficients(mu, k0, k1, k2, k3);
    acc = longint'(k0) * longint'(earlier) + longint'(k1) * longint'(current) + longint'(k2) * longint'(following) + longint'(k3) * longint'(later);
    return round_clamp(acc);
  endfunction

  // One bin from the samples i-1 to i+2
  function automatic logic [63:0] resample(int unsigned mu, logic [63:0] earlier, logic [63:0] current, logic [63:0] following, logic [63:0] later);
    logic [63:0] bin;
    for (int c = 0; c < CHANNELS; c++)
      bin[16*c +: 16] = interpolate(mu, lane(earlier, c), lane(current, c), lane(following, c), lane(later, c));
    return bin;
  endfunction

  // Corrected edge time
  function automatic logic [31:0] corrected_time(logic [31:0] enc_time, logic [7:0] correction, int shift);
    logic [31:0] offset;
    offset = 32'(signed'(correction)) << shift;
    return enc_time + offset;
  endfunction

  function automatic logic [23:0] line_period(logic [31:0] time_now, logic [31:0] time_before);
    logic [31:0] period;
    period = time_now - time_before;
    if (period > 32'(PERIOD_LIMIT)) return PERIOD_LIMIT;
    return period[23:0];
  endfunction

  function automatic logic [43:0] bin_step(logic [23:0] period, int grid);
    logic [43:0] scaled;
    scaled = 44'(period) << 12;
    return scaled >> grid;
  endfunction

  // Time of bin k of a line, 20 fraction bits
  function automatic logic [43:0] bin_time(logic [31:0] line_time, logic [23:0] period, int grid, int k);
    logic [43:0] start;
    start = 44'(line_time) << 12;
    return start + 44'(k) * bin_step(period, grid);
  endfunction

  function automatic logic [23:0] bin_position(logic [43:0] t);
    return t[43:20];
  endfunction

  function automatic int unsigned bin_phase(logic [43:0] t);
    return int'(t[19:8]);
  endfunction

  // Weighted coherent sum of one channel
  function automatic logic [19:0] weighted_sum(logic [3:0][15:0] weight, logic [15:0] current, logic [15:0] slot1, logic [15:0] slot2, logic [15:0] slot3);
    logic [33:0] acc;
    acc = 34'(weight[0]) * 34'(current) + 34'(weight[1]) * 34'(slot1) + 34'(weight[2]) * 34'(slot2) + 34'(weight[3]) * 34'(slot3);
    return acc[33:14];
  endfunction

  function automatic bit exceeds(logic [19:0] sum, logic [35:0] baseline, logic [19:0] thresh);
    logic [20:0] limit;
    limit = 21'(baseline[35:16]) + 21'(thresh);
    return 21'(sum) > limit;
  endfunction

  function automatic logic [35:0] baseline_update(logic [35:0] baseline, logic [19:0] sum, int shift);
    logic signed [37:0] difference;
    logic signed [37:0] step;
    difference = signed'(38'({sum, 16'd0})) - signed'(38'(baseline));
    step = difference >>> shift;
    return 36'(signed'(38'(baseline)) + step);
  endfunction

  function automatic logic [31:0] dram_address(logic [7:0] base, int unsigned rev, int unsigned bin);
    return {base, 24'd0} + (32'(rev % 4) * REGION_BYTES) + 32'(8 * bin);
  endfunction

  function automatic logic [63:0] pack_record(record_t record);
    return 64'(record);
  endfunction

  function automatic record_t unpack_record(logic [63:0] word);
    return record_t'(word);
  endfunction

  function automatic int lowest_hit(logic [3:0] hit);
    for (int c = 0; c < CHANNELS; c++)
      if (hit[c]) return c;
    return -1;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i]) value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  function automatic register_kind_t register_kind(logic [11:0] address);
    if (address[1:0] != 2'b00) return KIND_UNMAPPED;
    if (address >= REG_LINE_TABLE) return KIND_LINE_TABLE;
    if (address == REG_ID) return KIND_ID;
    if (address == REG_STATUS) return KIND_STATUS;
    if (address == REG_COUNT_CLEAR) return KIND_COUNT_CLEAR;
    if (address == REG_STICKY) return KIND_STICKY;
    if (address >= REG_SMP_OVERFLOW_COUNT && address <= REG_BIN_COUNT) return KIND_COUNTER;
    if (address >= REG_WEIGHT && address < REG_WEIGHT + 12'h040) return KIND_CONFIG;
    if (address >= REG_CTRL && address < REG_COUNT_CLEAR) return KIND_CONFIG;
    return KIND_UNMAPPED;
  endfunction

  function automatic int counter_index(logic [11:0] address);
    return int'((address - REG_SMP_OVERFLOW_COUNT) >> 2);
  endfunction

  // Register file of the cfg domain
  class RegisterFile;
    logic [31:0] ctrl;
    logic [31:0] grid;
    logic [31:0] idle_timeout;
    logic [31:0] corr_shift;
    logic [31:0] dram_base;
    logic [31:0] base_shift;
    logic [19:0] thresh [4];
    logic [15:0] weight [4][4];
    logic [31:0] line_table [512];

    function new();
      reset();
      foreach (line_table[i]) line_table[i] = 32'd0;
    endfunction

    // Return every register to its reset value; the line table keeps its contents
    function void reset();
      ctrl = 32'd0;
      grid = GRID_RESET;
      idle_timeout = IDLE_TIMEOUT_RESET;
      corr_shift = 32'd0;
      dram_base = 32'd0;
      base_shift = BASE_SHIFT_RESET;
      foreach (thresh[c]) thresh[c] = THRESH_RESET;
      foreach (weight[c, d]) weight[c][d] = WEIGHT_RESET;
    endfunction

    function logic [31:0] read_config(logic [11:0] address);
      case (address)
        REG_CTRL: return ctrl;
        REG_GRID: return grid;
        REG_IDLE_TIMEOUT: return idle_timeout;
        REG_CORR_SHIFT: return corr_shift;
        REG_DRAM_BASE: return dram_base;
        REG_BASE_SHIFT: return base_shift;
        default: ;
      endcase
      if (address >= REG_THRESH && address < REG_COUNT_CLEAR)
        return 32'(thresh[(address - REG_THRESH) >> 2]);
      if (address >= REG_WEIGHT && address < REG_WEIGHT + 12'h040)
        return 32'(weight[(address - REG_WEIGHT) >> 4][((address - REG_WEIGHT) >> 2) & 3]);
      return 32'd0;
    endfunction

    // Store a config write, masked to its fields
    function void write_config(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = merge_bytes(read_config(address), data, strobe);
      case (address)
        REG_CTRL: ctrl = value & 32'h1;
        REG_GRID: grid = (value[3:0] > 4'd8) ? 32'd8 : 32'(value[3:0]);
        REG_IDLE_TIMEOUT: idle_timeout = value & 32'h00FF_FFFF;
        REG_CORR_SHIFT: corr_shift = value & 32'h7;
        REG_DRAM_BASE: dram_base = value & 32'hFF00_0000;
        REG_BASE_SHIFT: base_shift = value & 32'hF;
        default: ;
      endcase
      if (address >= REG_THRESH && address < REG_COUNT_CLEAR)
        thresh[(address - REG_THRESH) >> 2] = value[19:0];
      if (address >= REG_WEIGHT && address < REG_WEIGHT + 12'h040)
        weight[(address - REG_WEIGHT) >> 4][((address - REG_WEIGHT) >> 2) & 3] = value[15:0];
    endfunction

    function void write_table(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int word;
      word = int'((address - REG_LINE_TABLE) >> 2);
      line_table[word] = merge_bytes(line_table[word], data, strobe);
    endfunction

    function logic [7:0] correction(int line);
      return line_table[line >> 2][8*(line & 3) +: 8];
    endfunction

    function settings_t settings();
      settings_t copy;
      for (int c = 0; c < CHANNELS; c++) begin
        copy.thresh[c] = thresh[c];
        for (int d = 0; d < 4; d++) copy.weight[c][d] = weight[c][d];
      end
      copy.base_shift = base_shift[3:0];
      copy.grid = grid[3:0];
      return copy;
    endfunction
  endclass

  // Baselines and event decision of one run
  class Decision;
    logic [35:0] baseline [4];
    bit started;

    function new();
      started = 0;
      foreach (baseline[c]) baseline[c] = 36'd0;
    endfunction

    // Decide one bin and update the baselines; returns the hit bits
    function logic [3:0] decide(logic [3:0][19:0] sum, settings_t copy);
      logic [3:0] hit;
      hit = 4'd0;
      if (!started) begin
        for (int c = 0; c < CHANNELS; c++) baseline[c] = {sum[c], 16'd0};
        started = 1;
        return hit;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        hit[c] = exceeds(sum[c], baseline[c], copy.thresh[c]);
        baseline[c] = baseline_update(baseline[c], sum[c], int'(copy.base_shift));
      end
      return hit;
    endfunction
  endclass

  // One bin of a run as the interpolator emits it
  typedef struct packed {
    logic [43:0] t;
    logic [31:0] p;
  } bin_t;

  // Line count, line correction, period and run state of the core
  class Interpolator;
    int line;
    logic [31:0] time_before;
    bit has_period;
    bit in_run;
    int rev;
    int grid;
    settings_t copies [$];
    bin_t bin_list [$];
    bit started;
    bit ended;
    bit index_error;
    bit restart_on_error;

    function new();
      restart_on_error = 0;
      clear();
    endfunction

    // Forget edges and end the run, as a core reset does
    function void clear();
      line = 0;
      time_before = 32'd0;
      has_period = 0;
      in_run = 0;
      rev = 0;
      grid = 0;
      copies.delete();
      bin_list.delete();
      started = 0;
      ended = 0;
      index_error = 0;
    endfunction

    // End the run at once; edges before stay counted
    function void end_run();
      if (in_run) ended = 1;
      in_run = 0;
    endfunction

    // Restart the search for a period, as after an enable, a reset or idle
    function void forget_period();
      has_period = 0;
    endfunction

    // Take one edge; sets started, ended and index_error, and appends the bin_list of the line
    function void take_edge(logic [31:0] enc_time, bit index, RegisterFile regs, bit enabled);
      logic [31:0] corrected;
      logic [23:0] period;
      bit had_period;
      int previous_line;
      settings_t copy;
      started = 0;
      ended = 0;
      index_error = 0;
      previous_line = line;
      line = index ? 0 : (line + 1) % LINES;
      corrected = corrected_time(enc_time, regs.correction(line), int'(regs.corr_shift[2:0]));
      period = line_period(corrected, time_before);
      had_period = has_period;
      time_before = corrected;
      has_period = 1;
      if (index && in_run && previous_line != LINES - 1) begin
        index_error = 1;
        ended = 1;
        in_run = 0;
      end
      else if (index && in_run) begin
        copy = regs.settings();
        if (int'(copy.grid) != grid) begin
          ended = 1;
          in_run = 0;
        end
        else begin
          rev++;
          copies.push_back(copy);
        end
      end
      // The specification leaves open whether the index error edge starts the next run
      if (index && !in_run && (!index_error || restart_on_error) && enabled && had_period) begin
        copy = regs.settings();
        in_run = 1;
        started = 1;
        rev = 0;
        grid = int'(copy.grid);
        copies.delete();
        copies.push_back(copy);
      end
      if (in_run) begin
        for (int k = 0; k < (1 << grid); k++) begin
          bin_t bin;
          bin.t = bin_time(corrected, period, grid, k);
          bin.p = 32'(rev * bins_per_revolution(grid) + line * (1 << grid) + k);
          bin_list.push_back(bin);
        end
      end
    endfunction
  endclass

endpackage
