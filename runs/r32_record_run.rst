R32 record run of release 1.3's layout
======================================

This run takes the layout of runs record R31 through a whole sign-off with ``--record``: release 1.2's floorplan with the slot columns 10 um further east, 100 groups of spare cells, every pin drawn at release 1.2's place, placement seed 1, and the timing ECO with its hold repair. It says why each figure moved against R29, the record run of release 1.2, and R30, its release run, whose figures are R29's.

First attempt
-------------

A first ``make signoff SIGNOFF_FLAGS=--record`` at commit 6ecf6f8 failed the sign-off's lock check: ``tb/capture_tb.sv`` is a locked file, and the capture check's first version had changed it to follow both gates of a chain. Every other check that it reached passed, frozen, lvs and rtl among them, and it was stopped in drc, before the faults check. The bench is the locked file again, and the capture check gives it the gate nearest each doubly gated leaf (R31). The layout was not touched.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 28d7905 in the main checkout from 18:29 to 19:41 UTC on the build of the first attempt, since the change touched no input of the layout. ``make signoff`` ended with 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 545 s
    PASS  rtl          7 of 7 items passed, 1458 s
    PASS  lvs          10 of 10 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 2793 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 333 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS positano_avg: 31 passed; not applicable: rebuilt, levels, record

The faults check planted twelve faults, the new ``untied_spare`` and ``root_gate_without_scan_enable`` among them, and each failed its check; the idle-power fault runs only with ``--release``. The frozen check found release 1.2's 706 pins, their order and the outline unchanged; its figures count the 82,691 standard cells as added and the 12 buffer macros as moved, which it does not keep. The structure, equiv and rtl checks and LVS took the spare cells as they are, with no entry in the configuration, and ``make equivalence`` proved the routed netlist equal to the synthesized one in 5 s and that one equal to the RTL. The rtl check rested 735 of 53,201 compare points on its random runs.

Every own check of ``make signoff`` passed on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``pin-edges``
     - 704 pins on the edges that the table gives
   * - ``spare-cells``
     - 100 groups, 1,600 spare cells, farthest cell of the function 147.0 um from a group
   * - ``clock-report``
     - 45 rows within the limits; clk_core 4.439 ns insertion and 0.587 ns skew at ss (func, capture)
   * - ``scan-shift``
     - 16 chains, 17,386 flip-flops, longest 1,152
   * - ``four-state``
     - 10 control outputs known in all 2,854 samples
   * - ``capture-pulses``
     - 50 sequences, both controllers' output nets
   * - ``capture-pulses-timed``
     - 50 sequences at tt, ss and ff with 10 leaf clock pins, 4 of them behind two gates; no timing-check violation at a controller cell, clock pin or gate enable
   * - ``idle-power``
     - 9.7% (15.47 of 159.97 mW)
   * - ``sram-read-hold``
     - +0.137 ns worst (func at ss)
   * - ``grid-current``
     - worst 0.550 of the DC limit

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R29 and R30 (release 1.2)
     - R32
     - Why it moved
   * - ``power_mw`` at tt with the workload's activity
     - 256.2 mW
     - 255.0 mW
     - standard cells 112.2 mW (sequential 40.3, combinational 32.0, clock 39.9) against 113.4 (40.3, 33.0, 40.1), on about 1,600 um less of wire; the spare cells switch nothing, and the whole design's leakage is 0.23 mW
   * - Idle-power ratio
     - 9.5%
     - 9.7% (15.47 of 159.97 mW)
     - the sustained window draws 2.6 mW less, the idle window 0.1 mW more
   * - Worst setup slack at ss
     - +0.393 ns, ``dram_wr_dat_ready`` to the writer's data registers
     - +0.046 ns, ``dram_wr_dat_ready`` to ``u_bin_writer.fifo_rp[1]``
     - see below
   * - Worst hold slack at ff
     - +0.083 ns
     - +0.086 ns (func, capture, shift), ``u_prefetch.stage_data[1113]`` to ``u_prefetch.stage_data[65]``
     - the timing ECO found hold at +0.088 ns after its setup sizing, over its 0.05 ns margin, and repaired nothing
   * - clk_core insertion and skew at ss (sign-off SPEF)
     - 4.401 ns, 0.556 ns
     - 4.439 ns, 0.587 ns
     - the writer's FIFO entries in the south band, which set the latest leaf (R31), stand farther from the clock pins at this draw; the tree stage read 4.479 ns against release 1.2's 4.480 ns
   * - Clock slew at tt
     - 139 ps
     - 139 ps
     -
   * - Crowded gcells after global routing
     - 5
     - 4
     - the table's east gap is 10 um wider
   * - Router, antenna and DRC violations
     - 0, 0, 0
     - 0, 0, 0
     -
   * - Static IR drop on VDD
     - 0.49% (8.75 mV)
     - 0.46% (8.34 mV)
     - the power is lower
   * - Grid current, worst ratio to the DC limit
     - 0.557
     - 0.550
     -
   * - SRAM read-data hold
     - +0.076 ns
     - +0.137 ns
     - this draw's placement of the read channels' capture registers
   * - Cells after synthesis; placed
     - 60,913; 81,321
     - 60,913; 82,854
     - 1,600 spare cells
   * - Standard-cell area
     - 1,002,648 um2
     - 1,001,394 um2
     - the spares add 16,391 um2, and the other cells take 17,645 um2 less on this draw
   * - Coverage, lines and branches
     - 99.3%, 98.0%
     - 99.3%, 98.0%
     - the RTL is unchanged
   * - Mutants caught
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
     -

Setup lost 0.347 ns on one port path. ``dram_wr_dat_ready`` enters at the south pins and, through the input buffer, whose wire takes 130 fF, and eight gates, sets the writer's FIFO read pointer, whose registers stand in the strip north of the table (``u_bin_writer.fifo_rp[1]`` at 565.8, 780.6 um). The data path takes 2.79 ns from the pin. The budget counts from the mean clock arrival of the port's registers (4.237 ns at ss), and this register's clock comes at 3.713 ns, behind a balance delay cell, so it loses 0.52 ns of skew against that mean. In release 1.2 the worst path of this port ended at the writer's data registers by the pins, and the read pointer's path met by more. The ECO's setup sizing brought the worst path from -0.117 ns after detailed routing to +0.080 ns on its own extraction, and the sign-off reads +0.046 ns.

The ECO's hold, on each corner's own extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at ss / ff (ns)
     - Hold at ss / ff (ns)
   * - Before the ECO
     - -0.117 / +2.793
     - +0.464 / +0.088
   * - After its setup sizing (50 cells), before hold repair
     - +0.080 / +2.793
     - +0.464 / +0.088
   * - After the ECO (no hold round needed)
     - +0.080 / +2.793
     - +0.464 / +0.088

The ports' budgets, the worst slack of the paths from and to each group's ports in func mode, from the sign-off's endpoint slacks (``timing/func/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Setup at ss, in and out (ns)
     - Hold at ff, in and out (ns)
   * - ``evt_*``
     - 4.2
     - +0.251 (``evt_ready``), +3.422
     - +0.206, +0.327
   * - ``axi_*``
     - 7.5
     - +8.481, +9.638
     - +0.113, +0.211
   * - ``adc_*``
     - 4.5
     - +2.775
     - +0.137
   * - ``enc_*``
     - 4.2
     - +1.971
     - +0.142
   * - ``dram_*``
     - 5.1
     - +0.046 (``dram_wr_dat_ready``), +1.244
     - +0.218, +0.285

Worst paths
-----------

Worst setup and hold path of each path group at ss and ff, from ``scripts/worst_paths.py build/signoff/positano_avg/timing``; capture repeats func at ss and ff except for scan_clk and the path-delay group:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Path group
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func
     - ss_100C_1v60
     - setup
     - asynchronous
     - +0.229
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_occ_core.done$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_cfg
     - +3.629
     - ``u_bin_writer.u_drop_count.count[21]$_DFFE_PP0P_``
     - ``u_cfg_regs.axi_rdata[21]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_core
     - +0.046
     - ``dram_wr_dat_ready``
     - ``u_bin_writer.fifo_rp[1]$_DFFE_PP0P_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_smp
     - +2.775
     - ``adc_data[62]``
     - ``u_smp_capture.data_pin[62]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - setup
     - path delay
     - +0.677
     - ``u_event_out.evt_data[20]$_DFFE_PP0P_``
     - ``scan_out[2]``
   * - func
     - ss_100C_1v60
     - hold
     - asynchronous
     - +1.106
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_resampler.window_valid[2]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_cfg
     - +0.448
     - ``axi_wdata[26]``
     - ``u_cfg_regs.w_data[26]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.416
     - ``u_prefetch.ret_data_in[223]$_DFF_P_``
     - ``u_prefetch.stage_data[223]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.477
     - ``adc_data[24]``
     - ``u_smp_capture.data_pin[24]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - setup
     - asynchronous
     - +5.925
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_occ_core.done$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_cfg
     - +7.301
     - ``u_enc_interp.run_active$_DFFE_PP0P_``
     - ``u_cfg_regs.u_cg_tbl_wdata.u_cell``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_core
     - +2.776
     - ``dram_wr_req_ready``
     - ``u_bin_writer.req_ptr[0]$_DFFE_PP0P_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +4.470
     - ``adc_data[62]``
     - ``u_smp_capture.data_pin[62]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - setup
     - path delay
     - +6.730
     - ``u_event_out.evt_data[20]$_DFFE_PP0P_``
     - ``scan_out[2]``
   * - func
     - ff_n40C_1v95
     - hold
     - asynchronous
     - +0.329
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_resampler.window_valid[2]$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_cfg
     - +0.092
     - ``u_cfg_regs.weight[12][8]$_DFF_PP0_``
     - ``u_cfg_regs.next_weight[200]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.086
     - ``u_prefetch.stage_data[1113]$_DFF_P_``
     - ``u_prefetch.stage_data[65]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.104
     - ``u_smp_fifo.entry[52]$_DFF_P_``
     - ``u_smp_fifo.entry[1108]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk_core
     - +7.054
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_core.done$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk_smp
     - +6.716
     - ``u_occ_smp.u_scan_en_sync.stage[2]$_DFF_PP0_``
     - ``u_occ_smp.pulse_enable$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - path delay
     - +7.917
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - scan_clk
     - +16.273
     - ``u_rev_buffer.u_slot3_even_0.u_macro``
     - ``u_rev_buffer.capture[282]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.663
     - ``u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP0_``
     - ``u_occ_core.u_scan_en_sync.stage[2]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.636
     - ``u_occ_smp.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_smp.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - hold
     - scan_clk
     - +0.416
     - ``u_prefetch.ret_data_in[223]$_DFF_P_``
     - ``u_prefetch.stage_data[223]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk_core
     - +8.531
     - ``u_occ_core.pulse_enable$_DFF_PP0_``
     - ``u_occ_core.done$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +8.797
     - ``u_occ_smp.u_scan_en_sync.stage[2]$_DFF_PP0_``
     - ``u_occ_smp.pulse_enable$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - path delay
     - +8.976
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - scan_clk
     - +17.626
     - ``u_rev_buffer.u_slot3_even_0.u_macro``
     - ``u_rev_buffer.capture[282]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.168
     - ``u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP0_``
     - ``u_occ_core.u_scan_en_sync.stage[2]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.160
     - ``u_occ_smp.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_smp.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - hold
     - scan_clk
     - +0.086
     - ``u_prefetch.stage_data[1113]$_DFF_P_``
     - ``u_prefetch.stage_data[65]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - setup
     - clk_core
     - +0.046
     - ``dram_wr_dat_ready``
     - ``u_bin_writer.fifo_rp[1]$_DFFE_PP0P_``
   * - capture
     - ss_100C_1v60
     - setup
     - clk_smp
     - +2.775
     - ``adc_data[62]``
     - ``u_smp_capture.data_pin[62]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - setup
     - path delay
     - +0.419
     - ``rst_core_n``
     - ``u_prefetch.req_addr[2]$_DFFE_PP0P_``
   * - capture
     - ss_100C_1v60
     - setup
     - scan_clk
     - +5.471
     - ``scan_in[0]``
     - ``u_cfg_regs.tbl_wdata[11]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.416
     - ``u_prefetch.ret_data_in[223]$_DFF_P_``
     - ``u_prefetch.stage_data[223]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.477
     - ``adc_data[24]``
     - ``u_smp_capture.data_pin[24]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - hold
     - scan_clk
     - +0.472
     - ``axi_wdata[26]``
     - ``u_cfg_regs.w_data[26]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - clk_core
     - +2.776
     - ``dram_wr_req_ready``
     - ``u_bin_writer.req_ptr[0]$_DFFE_PP0P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +4.470
     - ``adc_data[62]``
     - ``u_smp_capture.data_pin[62]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - path delay
     - +6.229
     - ``rst_core_n``
     - ``u_prefetch.req_addr[2]$_DFFE_PP0P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - scan_clk
     - +7.836
     - ``scan_in[0]``
     - ``u_cfg_regs.tbl_wdata[11]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.086
     - ``u_prefetch.stage_data[1113]$_DFF_P_``
     - ``u_prefetch.stage_data[65]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.104
     - ``u_smp_fifo.entry[52]$_DFF_P_``
     - ``u_smp_fifo.entry[1108]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - hold
     - scan_clk
     - +0.092
     - ``u_cfg_regs.weight[12][8]$_DFF_PP0_``
     - ``u_cfg_regs.next_weight[200]$_DFF_P_``
