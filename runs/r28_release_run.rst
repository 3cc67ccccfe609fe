R28 release run at bfe5ef4 (release 1.1)
========================================

The release run was made from a fresh clone of commit bfe5ef4 with an empty build folder, as ``make signoff SIGNOFF_FLAGS=--release``, on cores 0 to 7 with the flow's 8 threads. It took 103 minutes from synthesis through the layout, the sign-off command and the own checks, and ``make signoff`` ended with 0. The commit is release 1.1's design as recorded in R27, with the two-step equivalence proof and the documents after it. The routed DEF after the timing ECO and the finished DEF have the same checksums as R27's build, and so has the layout picture.

The sign-off command gave ``SIGNOFF PASS`` with 31 checks passing, so release 1.1 is made::

    PASS  slack        66 of 66 items passed, 641 s
    PASS  clocks       27 of 27 items passed, 1794 s
    PASS  power        6 of 6 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 3299 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 1263 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS positano_avg: 31 passed; not applicable: frozen, rebuilt, levels

The release bars leave nothing open: ``signoff/pending`` and ``tb/pending`` are empty. The goals check gives ``power_mw`` 251.66 against at most 280. The faults check planted all ten faults, the idle-power fault of a release among them, and each failed its check. This is also the first whole run since the delayed clock branch fault reads the project's own extraction, which R27's record run could not run. The record check found every figure within its bound of ``runs/signoff.csv`` as R27 wrote it, and ``runs/signoff.csv`` is unchanged.

Figures
-------

Every figure equals R27's, since the layout is the same. The table sets them beside release 1.0's; R27 says why each one moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R23, f208b57)
     - Release 1.1 (R28, bfe5ef4)
   * - Sign-off verdict
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF PASS with ``--release``, 31 checks
   * - ``power_mw`` at tt with the workload's activity
     - 306.4 mW
     - 251.7 mW (goal 280 mW)
   * - Standard cells in it (sequential, combinational, clock)
     - 163.7 mW
     - 108.9 mW (40.3, 31.4, 37.3)
   * - SRAMs, by their typical view and 6 mW each
     - 142.7 mW
     - 142.7 mW
   * - Idle-power ratio (own check)
     - 10.5% (23.03 of 218.57 mW)
     - 8.6% (13.53 of 156.87 mW)
   * - Worst setup slack at ss
     - +0.181 ns (recovery), +0.195 ns (setup)
     - +0.072 ns, the chain-end bound to ``scan_out[14]``
   * - Worst hold slack at ff
     - +0.043 ns (shift)
     - +0.074 ns (shift), +0.078 ns (func, capture)
   * - clk_core insertion and skew at ss (``make clock-report``, sign-off SPEF)
     - 4.469 ns, 0.503 ns
     - 4.274 ns, 0.546 ns
   * - Clock slew at tt
     - 136 ps
     - 146 ps
   * - Crowded gcells after global routing
     - 8
     - 4
   * - Router, antenna and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop on VDD
     - 0.89%
     - 0.60% (10.85 mV)
   * - Grid current, worst ratio to the DC limit
     - 0.715
     - 0.586
   * - Cells after synthesis; placed
     - 62,445; 79,554
     - 60,913; 79,423
   * - Standard-cell area
     - 1,049,320 um2
     - 976,436 um2
   * - Coverage, lines and branches
     - 99.3%, 98.3%
     - 99.3%, 98.0%
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 15 of 20

The clock report's 4.469 ns for release 1.0 is from the sign-off SPEF of the R23 build, as ``make clock-report`` reads it since release 1.1; R23 itself quoted 4.271 ns on the nominal rules.

The rtl check proved 16,668 of 17,400 registers' next states and rested 732 of 53,201 compare points on 64 random runs of 20,000 cycles, all in the resampler's curve terms, in a check of 2,575 s. R23 rested 733 in 1,437 s.

Worst paths
-----------

Worst setup and hold path of each path group at ss and ff, from ``scripts/worst_paths.py build/signoff/positano_avg/timing`` on this build. The table leaves out tt; capture repeats func except for scan_clk, which it adds.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Group
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func ss setup
     - path delay
     - +0.072
     - ``u_smp_fifo.u_gate_sync.stage[1]``
     - ``scan_out[14]``
   * - func ss setup
     - clk_core
     - +0.337
     - ``u_resampler.u_square.product[10]``
     - ``u_resampler.g_channel[2].u_curve_term.partial[2][21]``
   * - func ss setup
     - asynchronous
     - +0.780
     - ``u_rst_core_sync.u_sync.stage[1]``
     - ``u_prefetch.queue_rp[0]``
   * - func ss setup
     - clk_smp
     - +3.063
     - ``adc_valid``
     - ``u_smp_capture.valid_pin``
   * - func ss setup
     - clk_cfg
     - +4.126
     - ``u_bin_writer.u_drop_count.count[0]``
     - ``u_cfg_regs.axi_rdata[0]``
   * - func ss hold
     - clk_cfg
     - +0.406
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]``
   * - func ss hold
     - clk_smp
     - +0.454
     - ``adc_data[39]``
     - ``u_smp_capture.data_pin[39]``
   * - func ss hold
     - clk_core
     - +0.488
     - ``u_weighting.wt_missing[2]``
     - ``u_threshold.t1_missing[2]``
   * - func ss hold
     - asynchronous
     - +0.827
     - ``u_rst_smp_sync.u_sync.stage[1]``
     - ``u_smp_capture.sample_count[8]``
   * - func ff setup
     - clk_core
     - +2.905
     - ``dram_wr_dat_ready``
     - ``u_bin_writer.dram_wr_dat_data[42]``
   * - func ff setup
     - clk_smp
     - +4.549
     - ``adc_valid``
     - ``u_smp_capture.valid_pin``
   * - func ff setup
     - asynchronous
     - +6.095
     - ``u_rst_core_sync.u_sync.stage[1]``
     - ``u_occ_core.u_scan_en_sync.stage[1]``
   * - func ff setup
     - path delay
     - +6.539
     - ``u_enc_interp.pin_time[13]``
     - ``scan_out[1]``
   * - func ff setup
     - clk_cfg
     - +7.299
     - ``u_enc_interp.run_active``
     - ``u_cfg_regs.u_cg_tbl_wdata.u_cell_copy3``
   * - func ff hold
     - clk_core
     - +0.078
     - ``u_prefetch.ret_data_in[214]``
     - ``u_prefetch.stage_data[726]``
   * - func ff hold
     - clk_cfg
     - +0.084
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]``
   * - func ff hold
     - clk_smp
     - +0.098
     - ``u_smp_fifo.entry[139]``
     - ``u_smp_capture.data_pin[58]``
   * - func ff hold
     - asynchronous
     - +0.239
     - ``u_rst_smp_sync.u_sync.stage[1]``
     - ``u_smp_capture.sample_count[8]``
   * - shift ss setup
     - clk_core
     - +7.155
     - ``u_occ_core.u_scan_en_sync.stage[2]``
     - ``u_occ_core.pulse_enable``
   * - shift ss setup
     - clk_smp
     - +7.297
     - ``u_occ_smp.u_scan_en_sync.stage[2]``
     - ``u_occ_smp.first_pulse``
   * - shift ss setup
     - path delay
     - +8.009
     - ``u_occ_core.done``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]``
   * - shift ss setup
     - scan_clk
     - +16.044
     - ``u_rev_buffer.u_slot2_odd_0.u_macro``
     - ``u_rev_buffer.capture[198]``
   * - shift ss hold
     - scan_clk
     - +0.345
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]``
   * - shift ss hold
     - clk_core
     - +0.643
     - ``u_occ_core.u_scan_en_sync.stage[0]``
     - ``u_occ_core.u_scan_en_sync.stage[1]``
   * - shift ss hold
     - clk_smp
     - +0.650
     - ``u_occ_smp.u_scan_en_sync.stage[0]``
     - ``u_occ_smp.u_scan_en_sync.stage[1]``
   * - shift ff setup
     - clk_core
     - +8.534
     - ``u_occ_core.u_scan_en_sync.stage[2]``
     - ``u_occ_core.pulse_enable``
   * - shift ff setup
     - clk_smp
     - +8.954
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[1]``
     - ``u_occ_smp.first_pulse``
   * - shift ff setup
     - path delay
     - +9.001
     - ``u_occ_core.done``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]``
   * - shift ff setup
     - scan_clk
     - +17.652
     - ``u_rev_buffer.u_slot2_odd_0.u_macro``
     - ``u_rev_buffer.capture[198]``
   * - shift ff hold
     - scan_clk
     - +0.074
     - ``u_smp_fifo.entry[667]``
     - ``u_resampler.window_data[179]``
   * - shift ff hold
     - clk_core
     - +0.162
     - ``u_occ_core.u_scan_en_sync.stage[0]``
     - ``u_occ_core.u_scan_en_sync.stage[1]``
   * - shift ff hold
     - clk_smp
     - +0.164
     - ``u_occ_smp.u_scan_en_sync.stage[0]``
     - ``u_occ_smp.u_scan_en_sync.stage[1]``
   * - capture ss setup
     - scan_clk
     - +6.825
     - ``scan_in[0]``
     - ``u_cfg_regs.next_weight[59]``
   * - capture ss hold
     - scan_clk
     - +0.427
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]``
   * - capture ff setup
     - scan_clk
     - +8.279
     - ``scan_in[0]``
     - ``u_cfg_regs.next_weight[59]``
   * - capture ff hold
     - scan_clk
     - +0.091
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]``

The worst clk_core setup path is no longer release 1.0's DRAM input into the writer's request address (+0.210 ns in R23). With the table in the north-west corner and the DRAM port registers held at their pins, the resampler's squaring stage is now the group's worst path at ss, at +0.337 ns.

Own checks
----------

Every own check passed on the release run's build. ``make signoff`` ran the first eight; the other three ran after it, on the same build and from the same clone::

    clock-report: pass: 45 rows within the limits
    scan_shift: PASS: 16 chains, 17386 flops checked, longest chain 1152 (limit 1200), 19990 bits compared
    reset_x: PASS: 10 control outputs known in all 2854 samples after reset release, 0 unknown, 0 outputs set in reset
    capture: PASS: 50 sequences, u_occ_core 100 and u_occ_smp 100 functional pulses (exactly 2 each per capture), 0 in shift, ...
    capture-pulses-timed: typical PASS, slow PASS, fast PASS
    idle_power: idle 13.531 mW, sustained 156.868 mW, ratio 8.6%, limit 12%: pass
    sram-read-hold: worst margin 0.100 ns (func at slow) over 9 sessions: pass
    grid_current: pass: 344753 rows within the DC limits, worst 0.586
    check_floorplan: PASS (48.8% at the floorplan in the frozen outline, 52.6% placed)
    make equivalence: synthesized netlist equal to the RTL in 47 s, routed netlist equal to the synthesized netlist in 5 s
    make early: SIGNOFF PARTIAL with 5 checks passing, as the early run gives at best

The clock report gives clk_core 4.274 ns insertion and 0.546 ns skew at ss in func and capture, 4.029 ns in shift, within the limits of 4.5 ns and 0.6 ns in every mode and corner. The idle-power run's load window puts the standard cells at 156.87 mW, against release 1.0's 218.57 mW.

``make directed-tests``, which was added after the release commit and tests only the RTL, passed on the RTL of that commit (the RTL is unchanged since).

Hand-off and integration
------------------------

``make handoff`` on this build wrote the 19 views and read each back::

    check_handoff: PASS, 19 views

Each timing view is written in a session of its own, with one corner's Liberty and parasitics loaded, and the fast views show the fast clock tree (clk_core 0.09 to 1.60 ns at ff, against 0.13 to 2.38 ns at tt). ``make integration-tables INTEGRATION_RUN=R28`` then wrote the pin tables and the clock insertion table of the integration guide; they equal R27's but for the run that they name. The integration guide's drop and power figures are this run's.

A rehearsal of ``.ci/run`` in a fresh clone of the same commit, with an empty HOME and beside this run on three cores, passed 7 checks and failed none in 1,985 s.

What was not run
----------------

DRC inside the SRAMs and the density rules were not checked, and LVS took the SRAMs as black boxes. The SRAMs' timing and power come from their typical view at every corner, so the figures through them are estimates. The first attempt at ``make handoff`` ran beside ``make equivalence`` in the same clone and stopped at once, since both rewrote the same stage input list; it was run again alone after the proof ended.
