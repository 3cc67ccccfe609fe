// Positano-AVG top

module positano_avg #(
    parameter int CHANNELS = 4
) (
    input  logic         clk_core,
    input  logic         clk_smp,
    input  logic         clk_cfg,
    input  logic         scan_clk,
    input  logic         rst_core_n,
    input  logic         rst_smp_n,
    input  logic         rst_cfg_n,

    input  logic         adc_valid,
    input  logic [63:0]  adc_data,

    input  logic         enc_valid,
    input  logic         enc_index,
    input  logic [31:0]  enc_time,

    output logic         dram_rd_req_valid,
    input  logic         dram_rd_req_ready,
    output logic [31:0]  dram_rd_req_addr,
    input  logic         dram_rd_ret_valid,
    output logic         dram_rd_ret_ready,
    input  logic [255:0] dram_rd_ret_data,
    output logic         dram_wr_req_valid,
    input  logic         dram_wr_req_ready,
    output logic [31:0]  dram_wr_req_addr,
    output logic         dram_wr_dat_valid,
    input  logic         dram_wr_dat_ready,
    output logic [63:0]  dram_wr_dat_data,

    output logic         evt_valid,
    input  logic         evt_ready,
    output logic [63:0]  evt_data,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int BIN_BITS = 16 * CHANNELS;

    // Root gates of the core domain
    localparam int GATE_RESAMPLER = 0;
    localparam int GATE_WEIGHTING = 1;
    localparam int GATE_THRESHOLD = 2;
    localparam int GATE_PREFETCH = 3;
    localparam int GATE_REV_BUFFER = 4;
    localparam int GATE_BIN_WRITER = 5;
    localparam int GATE_EVENT_OUT = 6;
    localparam int GATES = 7;

    // One settings copy for each of the 16 waiting marked index edges and one revolution in flight
    localparam int SETTINGS_COPIES = 17;
    localparam int SETTINGS_POINTER = $clog2(SETTINGS_COPIES);

    // Clocks and resets
    logic                  clk_core_root;
    logic                  clk_smp_root;
    logic                  clk_cfg_root;
    logic                  clk_resampler;
    logic                  clk_weighting;
    logic                  clk_threshold;
    logic                  clk_prefetch;
    logic                  clk_rev_buffer;
    logic                  clk_bin_writer;
    logic                  clk_event_out;
    logic                  clk_smp_write;
    logic                  rst_core_sync_n;
    logic                  rst_smp_sync_n;
    logic                  rst_cfg_sync_n;
    logic                  occ_core_done;
    logic                  occ_smp_done;

    // Settings and clears
    logic                  cfg_enable;
    logic [3:0]            cfg_grid;
    logic [23:0]           cfg_idle_timeout;
    logic [2:0]            cfg_corr_shift;
    logic [7:0]            cfg_dram_base;
    logic [7:0]            run_base;
    logic                  count_clear;
    logic [5:0]            sticky_clear;

    // Power control
    logic                  drain_req;
    logic                  run_stop;
    logic                  idle;
    logic                  draining;
    logic [GATES-1:0]      gate_en;
    logic                  macro_enable;
    logic                  smp_gate_open;
    logic                  smp_gate_enable;
    logic                  core_ready;

    // Sample path
    logic                  smp_wr_valid;
    logic [87:0]           smp_wr_data;
    logic                  smp_valid;
    logic                  smp_pop;
    logic [23:0]           smp_index;
    logic [63:0]           smp_data;
    logic [4:0]            smp_count;
    logic                  smp_flush;

    // Encoder interpolation and table
    logic                  tbl_rd_en;
    logic [8:0]            tbl_rd_addr;
    logic [31:0]           tbl_rd_data;
    logic                  tbl_req;
    logic                  tbl_write;
    logic [8:0]            tbl_addr;
    logic [31:0]           tbl_wdata;
    logic [3:0]            tbl_wstrb;
    logic                  tbl_ack;
    logic [31:0]           tbl_rdata;
    logic                  run_active;
    logic                  run_busy;
    logic                  armed;
    logic [11:0]           rev_count;
    logic [3:0]            g_active;
    logic                  index_error;
    logic [1:0]            index_error_rev;
    logic                  settings_copy;
    logic [SETTINGS_POINTER-1:0] settings_row;
    logic [SETTINGS_POINTER-1:0] settings_read;
    logic [64*CHANNELS-1:0] next_weight;
    logic [20*CHANNELS-1:0] next_thresh;
    logic [3:0]            next_base_shift;
    logic                  bin_valid;
    logic                  bin_ready;
    logic [23:0]           bin_position;
    logic [11:0]           bin_phase;
    logic                  bin_rev_first;
    logic                  bin_run_start;
    logic [3:0]            bin_g;

    // Resampler output register
    logic                  rs_pending;
    logic                  rs_valid;
    logic [31:0]           rs_p;
    logic [BIN_BITS-1:0]   rs_data;
    logic                  rs_filler;
    logic                  rs_rev_first;
    logic                  rs_run_start;
    logic [3:0]            rs_g;

    // Writer and prefetch
    logic [31:0]           wr_done_p;
    logic                  wr_drop;
    logic [1:0]            wr_drop_rev;
    logic                  wr_pad;
    logic [1:0]            wr_pad_rev;
    logic                  wr_drain_ack;
    logic                  pf_drain_ack;
    logic [2:0]            buf_wr_en;
    logic [26:0]           buf_wr_addr;
    logic [3*BIN_BITS-1:0] buf_wr_even;
    logic [3*BIN_BITS-1:0] buf_wr_odd;
    logic [2:0]            group_done;
    logic                  tag_clear;

    // Aligned, weighted and decided bins
    logic                  al_valid;
    logic [31:0]           al_p;
    logic [BIN_BITS-1:0]   al_cur;
    logic [3*BIN_BITS-1:0] al_prior;
    logic [2:0]            al_missing;
    logic                  al_filler;
    logic                  al_rev_first;
    logic                  al_run_start;
    logic [3:0]            al_g;
    logic                  al_damaged;
    logic                  wt_valid;
    logic [31:0]           wt_p;
    logic [20*CHANNELS-1:0] wt_sum;
    logic [2:0]            wt_missing;
    logic                  wt_filler;
    logic                  wt_damaged;
    logic                  wt_run_start;
    logic                  wt_rev_first;
    logic [3:0]            wt_g;
    logic                  dec_valid;
    logic                  dec_event;
    logic [63:0]           dec_record;
    logic                  evt_drain_ack;

    // Counters and sticky bits
    logic [31:0]           smp_overflow_count;
    logic [31:0]           wr_drop_count;
    logic [31:0]           missing_count;
    logic [31:0]           evt_drop_count;
    logic [31:0]           index_error_count;
    logic [31:0]           gap_count;
    logic [31:0]           bin_count;
    logic                  sticky_smp_overflow;
    logic                  sticky_wr_drop;
    logic                  sticky_evt_drop;
    logic                  sticky_index_error;
    logic                  sticky_gap;

    // Tie the scan outputs low until the chains are inserted
    assign scan_out = '0;

    // Clock controllers and the cfg test clock mux
    clock_controller u_occ_core (
        .clk_func  (clk_core),
        .scan_clk  (scan_clk),
        .rst_n     (rst_core_sync_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .start     (1'b1),
        .clk_out   (clk_core_root),
        .done      (occ_core_done)
    );

    clock_controller #(
        .SYNC_START(1'b1)
    ) u_occ_smp (
        .clk_func  (clk_smp),
        .scan_clk  (scan_clk),
        .rst_n     (rst_smp_sync_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .start     (occ_core_done),
        .clk_out   (clk_smp_root),
        .done      (occ_smp_done)
    );

    clock_mux u_cfg_clock_mux (
        .clk0    (clk_cfg),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk_cfg_root)
    );

    // Reset synchronizers
    reset_sync u_rst_core_sync (
        .clk       (clk_core_root),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_sync_n)
    );

    reset_sync u_rst_smp_sync (
        .clk       (clk_smp_root),
        .rst_n_in  (rst_smp_n),
        .test_mode (test_mode),
        .rst_n_out (rst_smp_sync_n)
    );

    reset_sync u_rst_cfg_sync (
        .clk       (clk_cfg_root),
        .rst_n_in  (rst_cfg_n),
        .test_mode (test_mode),
        .rst_n_out (rst_cfg_sync_n)
    );

    // Root clock gates
    clock_gate u_cg_resampler (
        .clk_in      (clk_core_root),
        .enable      (gate_en[GATE_RESAMPLER]),
        .test_enable (scan_en),
        .clk_out     (clk_resampler)
    );

    clock_gate u_cg_weighting (
        .clk_in      (clk_core_root),
        .enable      (gate_en[GATE_WEIGHTING]),
        .test_enable (scan_en),
        .clk_out     (clk_weighting)
    );

    clock_gate u_cg_threshold (
        .clk_in      (clk_core_root),
        .enable      (gate_en[GATE_THRESHOLD]),
        .test_enable (scan_en),
        .clk_out     (clk_threshold)
    );

    clock_gate u_cg_prefetch (
        .clk_in      (clk_core_root),
        .enable      (gate_en[GATE_PREFETCH]),
        .test_enable (scan_en),
        .clk_out     (clk_prefetch)
    );

    clock_gate u_cg_rev_buffer (
        .clk_in      (clk_core_root),
        .enable      (gate_en[GATE_REV_BUFFER]),
        .test_enable (scan_en),
        .clk_out     (clk_rev_buffer)
    );

    clock_gate u_cg_bin_writer (
        .clk_in      (clk_core_root),
        .enable      (gate_en[GATE_BIN_WRITER]),
        .test_enable (scan_en),
        .clk_out     (clk_bin_writer)
    );

    clock_gate u_cg_event_out (
        .clk_in      (clk_core_root),
        .enable      (gate_en[GATE_EVENT_OUT]),
        .test_enable (scan_en),
        .clk_out     (clk_event_out)
    );

    clock_gate u_cg_smp_fifo (
        .clk_in      (clk_smp_root),
        .enable      (smp_gate_enable),
        .test_enable (scan_en),
        .clk_out     (clk_smp_write)
    );

    // Sample domain
    smp_capture u_smp_capture (
        .clk       (clk_smp_root),
        .rst_n     (rst_smp_sync_n),
        .adc_valid (adc_valid),
        .adc_data  (adc_data),
        .wr_valid  (smp_wr_valid),
        .wr_data   (smp_wr_data)
    );

    smp_fifo u_smp_fifo (
        .clk_smp       (clk_smp_root),
        .clk_smp_write (clk_smp_write),
        .rst_smp_n     (rst_smp_sync_n),
        .clk_core      (clk_core_root),
        .rst_core_n    (rst_core_sync_n),
        .scan_en       (scan_en),
        .wr_valid      (smp_wr_valid),
        .wr_data       (smp_wr_data),
        .gate_open     (smp_gate_open),
        .gate_enable   (smp_gate_enable),
        .smp_valid     (smp_valid),
        .smp_index     (smp_index),
        .smp_data      (smp_data),
        .smp_count     (smp_count),
        .smp_pop       (smp_pop),
        .smp_flush     (smp_flush)
    );

    // Encoder interpolation and line table
    enc_interp #(
        .COPY_DEPTH(SETTINGS_COPIES)
    ) u_enc_interp (
        .clk                (clk_core_root),
        .rst_n              (rst_core_sync_n),
        .scan_en            (scan_en),
        .enc_valid          (enc_valid),
        .enc_index          (enc_index),
        .enc_time           (enc_time),
        .cfg_enable         (cfg_enable),
        .cfg_grid           (cfg_grid),
        .cfg_corr_shift     (cfg_corr_shift),
        .cfg_dram_base      (cfg_dram_base),
        .run_stop           (run_stop),
        .smp_flush          (smp_flush),
        .idle               (idle),
        .count_clear        (count_clear),
        .sticky_clear       (sticky_clear[4]),
        .tbl_rd_en          (tbl_rd_en),
        .tbl_rd_addr        (tbl_rd_addr),
        .tbl_rd_data        (tbl_rd_data),
        .run_active         (run_active),
        .run_busy           (run_busy),
        .armed              (armed),
        .rev_count          (rev_count),
        .g_active           (g_active),
        .run_base           (run_base),
        .index_error        (index_error),
        .index_error_rev    (index_error_rev),
        .settings_copy      (settings_copy),
        .settings_row       (settings_row),
        .settings_read      (settings_read),
        .index_error_count  (index_error_count),
        .index_error_sticky (sticky_index_error),
        .bin_valid          (bin_valid),
        .bin_ready          (bin_ready),
        .bin_position       (bin_position),
        .bin_phase          (bin_phase),
        .bin_rev_first      (bin_rev_first),
        .bin_run_start      (bin_run_start),
        .bin_g              (bin_g)
    );

    corr_table u_corr_table (
        .clk         (clk_core_root),
        .rst_n       (rst_core_sync_n),
        .scan_en     (scan_en),
        .tbl_rd_en   (tbl_rd_en),
        .tbl_rd_addr (tbl_rd_addr),
        .tbl_rd_data (tbl_rd_data),
        .tbl_req     (tbl_req),
        .tbl_write   (tbl_write),
        .tbl_addr    (tbl_addr),
        .tbl_wdata   (tbl_wdata),
        .tbl_wstrb   (tbl_wstrb),
        .tbl_ack     (tbl_ack),
        .tbl_rdata   (tbl_rdata)
    );

    // Resampler
    resampler #(
        .CHANNELS(CHANNELS)
    ) u_resampler (
        .clk                   (clk_resampler),
        .clk_free              (clk_core_root),
        .rst_n                 (rst_core_sync_n),
        .scan_en               (scan_en),
        .gate_open             (gate_en[GATE_RESAMPLER]),
        .run_busy              (run_busy),
        .run_stop              (run_stop),
        .run_enable            (cfg_enable),
        .bin_valid             (bin_valid),
        .bin_ready             (bin_ready),
        .bin_position          (bin_position),
        .bin_phase             (bin_phase),
        .bin_rev_first         (bin_rev_first),
        .bin_run_start         (bin_run_start),
        .bin_g                 (bin_g),
        .smp_valid             (smp_valid),
        .smp_pop               (smp_pop),
        .smp_index             (smp_index),
        .smp_data              (smp_data),
        .smp_count             (smp_count),
        .smp_flush             (smp_flush),
        .count_clear           (count_clear),
        .overflow_sticky_clear (sticky_clear[0]),
        .gap_sticky_clear      (sticky_clear[5]),
        .rs_pending            (rs_pending),
        .rs_valid              (rs_valid),
        .rs_p                  (rs_p),
        .rs_data               (rs_data),
        .rs_filler             (rs_filler),
        .rs_rev_first          (rs_rev_first),
        .rs_run_start          (rs_run_start),
        .rs_g                  (rs_g),
        .smp_overflow_count    (smp_overflow_count),
        .gap_count             (gap_count),
        .overflow_sticky       (sticky_smp_overflow),
        .gap_sticky            (sticky_gap)
    );

    // DRAM writer
    bin_writer #(
        .CHANNELS(CHANNELS)
    ) u_bin_writer (
        .clk               (clk_bin_writer),
        .clk_free          (clk_core_root),
        .rst_n             (rst_core_sync_n),
        .gate_en           (gate_en[GATE_BIN_WRITER]),
        .scan_en           (scan_en),
        .rs_valid          (rs_valid),
        .rs_p              (rs_p),
        .rs_data           (rs_data),
        .rs_run_start      (rs_run_start),
        .rs_g              (rs_g),
        .run_busy          (run_busy),
        .rs_pending        (rs_pending),
        .drain_req         (drain_req),
        .run_base          (run_base),
        .count_clear       (count_clear),
        .sticky_clear      (sticky_clear[1]),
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
        .drain_ack         (wr_drain_ack),
        .wr_drop_count     (wr_drop_count),
        .sticky_wr_drop    (sticky_wr_drop)
    );

    // Prefetch and revolution buffer
    prefetch #(
        .CHANNELS(CHANNELS)
    ) u_prefetch (
        .clk               (clk_prefetch),
        .clk_free          (clk_core_root),
        .rst_n             (rst_core_sync_n),
        .gate_en           (gate_en[GATE_PREFETCH]),
        .scan_en           (scan_en),
        .rs_valid          (rs_valid),
        .rs_p              (rs_p),
        .rs_run_start      (rs_run_start),
        .rs_g              (rs_g),
        .run_active        (run_active),
        .drain_req         (drain_req),
        .wr_done_p         (wr_done_p),
        .run_base          (run_base),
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
        .drain_ack         (pf_drain_ack)
    );

    rev_buffer #(
        .CHANNELS(CHANNELS)
    ) u_rev_buffer (
        .clk             (clk_rev_buffer),
        .clk_free        (clk_core_root),
        .rst_n           (rst_core_sync_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .gate_en         (gate_en[GATE_REV_BUFFER]),
        .macro_enable    (macro_enable),
        .rs_valid        (rs_valid),
        .rs_p            (rs_p),
        .rs_data         (rs_data),
        .rs_filler       (rs_filler),
        .rs_rev_first    (rs_rev_first),
        .rs_run_start    (rs_run_start),
        .rs_g            (rs_g),
        .buf_wr_en       (buf_wr_en),
        .buf_wr_addr     (buf_wr_addr),
        .buf_wr_even     (buf_wr_even),
        .buf_wr_odd      (buf_wr_odd),
        .group_done      (group_done),
        .tag_clear       (tag_clear),
        .wr_drop         (wr_drop),
        .wr_drop_rev     (wr_drop_rev),
        .wr_pad          (wr_pad),
        .wr_pad_rev      (wr_pad_rev),
        .index_error     (index_error),
        .index_error_rev (index_error_rev),
        .count_clear     (count_clear),
        .al_valid        (al_valid),
        .al_p            (al_p),
        .al_cur          (al_cur),
        .al_prior        (al_prior),
        .al_missing      (al_missing),
        .al_filler       (al_filler),
        .al_rev_first    (al_rev_first),
        .al_run_start    (al_run_start),
        .al_g            (al_g),
        .al_damaged      (al_damaged),
        .missing_count   (missing_count)
    );

    // Weighting, threshold and events
    weighting #(
        .CHANNELS(CHANNELS)
    ) u_weighting (
        .clk          (clk_weighting),
        .rst_n        (rst_core_sync_n),
        .scan_en      (scan_en),
        .rs_valid     (rs_valid),
        .rs_rev_first (rs_rev_first),
        .al_valid     (al_valid),
        .al_p         (al_p),
        .al_cur       (al_cur),
        .al_prior     (al_prior),
        .al_missing   (al_missing),
        .al_filler    (al_filler),
        .al_rev_first (al_rev_first),
        .al_run_start (al_run_start),
        .al_g         (al_g),
        .al_damaged   (al_damaged),
        .next_weight  (next_weight),
        .wt_valid     (wt_valid),
        .wt_p         (wt_p),
        .wt_sum       (wt_sum),
        .wt_missing   (wt_missing),
        .wt_filler    (wt_filler),
        .wt_damaged   (wt_damaged),
        .wt_run_start (wt_run_start),
        .wt_rev_first (wt_rev_first),
        .wt_g         (wt_g)
    );

    threshold #(
        .CHANNELS(CHANNELS)
    ) u_threshold (
        .clk             (clk_threshold),
        .clk_free        (clk_core_root),
        .rst_n           (rst_core_sync_n),
        .scan_en         (scan_en),
        .wt_valid        (wt_valid),
        .wt_p            (wt_p),
        .wt_sum          (wt_sum),
        .wt_missing      (wt_missing),
        .wt_filler       (wt_filler),
        .wt_damaged      (wt_damaged),
        .wt_run_start    (wt_run_start),
        .wt_rev_first    (wt_rev_first),
        .wt_g            (wt_g),
        .next_thresh     (next_thresh),
        .next_base_shift (next_base_shift),
        .count_clear     (count_clear),
        .dec_valid       (dec_valid),
        .dec_event       (dec_event),
        .dec_record      (dec_record),
        .bin_count       (bin_count)
    );

    event_out u_event_out (
        .clk            (clk_event_out),
        .clk_free       (clk_core_root),
        .rst_n          (rst_core_sync_n),
        .scan_en        (scan_en),
        .gate_open      (gate_en[GATE_EVENT_OUT]),
        .dec_valid      (dec_valid),
        .dec_event      (dec_event),
        .dec_record     (dec_record),
        .drain_req      (drain_req),
        .drain_ack      (evt_drain_ack),
        .evt_valid      (evt_valid),
        .evt_data       (evt_data),
        .evt_ready      (evt_ready),
        .count_clear    (count_clear),
        .sticky_clear   (sticky_clear[2]),
        .evt_drop_count (evt_drop_count),
        .drop_sticky    (sticky_evt_drop)
    );

    // Registers
    cfg_regs #(
        .CHANNELS(CHANNELS),
        .COPY_DEPTH(SETTINGS_COPIES)
    ) u_cfg_regs (
        .clk                 (clk_cfg_root),
        .rst_n               (rst_cfg_sync_n),
        .scan_en             (scan_en),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awaddr          (axi_awaddr),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bresp           (axi_bresp),
        .axi_arvalid         (axi_arvalid),
        .axi_arready         (axi_arready),
        .axi_araddr          (axi_araddr),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (axi_rready),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .cfg_enable          (cfg_enable),
        .cfg_grid            (cfg_grid),
        .cfg_idle_timeout    (cfg_idle_timeout),
        .cfg_corr_shift      (cfg_corr_shift),
        .cfg_dram_base       (cfg_dram_base),
        .settings_copy       (settings_copy),
        .settings_row        (settings_row),
        .settings_read       (settings_read),
        .next_weight         (next_weight),
        .next_thresh         (next_thresh),
        .next_base_shift     (next_base_shift),
        .count_clear         (count_clear),
        .sticky_clear        (sticky_clear),
        .run_active          (run_active),
        .armed               (armed),
        .idle                (idle),
        .draining            (draining),
        .g_active            (g_active),
        .rev_count           (rev_count),
        .smp_overflow_count  (smp_overflow_count),
        .wr_drop_count       (wr_drop_count),
        .missing_count       (missing_count),
        .evt_drop_count      (evt_drop_count),
        .index_error_count   (index_error_count),
        .gap_count           (gap_count),
        .bin_count           (bin_count),
        .sticky_smp_overflow (sticky_smp_overflow),
        .sticky_wr_drop      (sticky_wr_drop),
        .sticky_evt_drop     (sticky_evt_drop),
        .sticky_index_error  (sticky_index_error),
        .sticky_gap          (sticky_gap),
        .core_ready          (core_ready),
        .tbl_req             (tbl_req),
        .tbl_write           (tbl_write),
        .tbl_addr            (tbl_addr),
        .tbl_wdata           (tbl_wdata),
        .tbl_wstrb           (tbl_wstrb),
        .tbl_ack             (tbl_ack),
        .tbl_rdata           (tbl_rdata)
    );

    // Idle power control
    power_ctrl #(
        .GATES(GATES)
    ) u_power_ctrl (
        .clk              (clk_core_root),
        .rst_n            (rst_core_sync_n),
        .enc_valid        (enc_valid),
        .smp_flush        (smp_flush),
        .cfg_idle_timeout (cfg_idle_timeout),
        .wr_drain_ack     (wr_drain_ack),
        .pf_drain_ack     (pf_drain_ack),
        .evt_drain_ack    (evt_drain_ack),
        .drain_req        (drain_req),
        .run_stop         (run_stop),
        .idle             (idle),
        .draining         (draining),
        .gate_en          (gate_en),
        .macro_enable     (macro_enable),
        .smp_gate_open    (smp_gate_open),
        .core_ready       (core_ready)
    );

    // Check the fixed latency from the resampler output to the decision. It runs on a gated clock,
    // so a bin held over idle still counts its cycles, and waits for the core's ready flag rather
    // than the reset net, which the checker samples.
    latency_check u_latency_check (
        .clk        (clk_resampler),
        .rst_n      (core_ready),
        .test_mode  (test_mode),
        .rs_valid   (rs_valid),
        .rs_p       (rs_p),
        .dec_valid  (dec_valid),
        .dec_record (dec_record)
    );

endmodule
