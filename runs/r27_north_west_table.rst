R27 the table macro in the north-west corner, a third attempt at the full-load power, and its record run
========================================================================================================

R26 showed that the gated design holds the power goal and the clock insertion limit at the clock tree stage, and that this floorplan left its routability to chance: with the table macro in the south-west, every wire between the west strip and the south band west of the first slot column passed the table through its 11.96 um west gap or its 73.1 um east gap, and the counts of crowded gcells after global routing spread from 21 to 4,296 over 18 trial layouts. This attempt moves the table out of that way. It was judged at global routing over three placement seeds, taken through a trial sign-off run, mended where that run failed, and then signed off with ``--record`` at commit dfc1704 (``make signoff SIGNOFF_FLAGS=--record``), which renews ``runs/signoff.csv``.

Floorplan
---------

The architecture's first floorplan had the table in the north-west corner, and release 1.0 moved it to the south-west because the north pins and their logic stood over it (runs record R05). Release 1.1 puts it back in the north-west and moves those pins instead:

- The table stands 6.9 um inside the west edge, level with the highest buffer row, unmirrored: its register port's data, mask, address and control pins face the strip below it, its interpolator port reads out into the north band, where the read data is captured, and that port's address pins face the east gap.
- The ``evt_*`` and ``axi_*`` pins with clk_core, clk_cfg and their resets move from the west part of the north edge to the west edge at 0.37 to 0.66 of its length, scan_clk to 0.35 beside them, the ``adc_*`` pins to 0.20 to 0.34 and the ``enc_*`` pins to 0.68 to 0.75, just under the table. The ``dram_wr_*`` pins move from 0.25 to 0.38 of the south edge, under the first slot column, to 0.01 to 0.24, under the strip. The test pins stay in the east part of the north edge.
- During global placement the band under slot 1 stays a 20% channel, and the strip is held to 20% at the south end of the table's east gap, 40 um west of it and 100 um south of the table, where the gap's wires fan out.
- The floorplan check takes the utilization at the floorplan as an upper bound when the outline is frozen: the gated netlist stands at 48.8% in release 1.0's outline.

The strip under the table is now one piece with the south band and the mouths of both read channels, and only the table's own wires and the interpolator's pass the table's gaps. The writer settles over its pins beside the south band, the clk_smp domain along the ``adc_*`` pins, the event path, threshold and ``cfg_regs`` by their pins in the middle of the strip, the weighting unit beside the read channels, and ``enc_interp`` under the table.

.. list-table::
   :header-rows: 1

   * - Placement seed
     - Crowded gcells, first route and after repairs
     - Setup at ss after global routing (ns)
     - clk_core leaves by the tree stage (ns)
   * - 1
     - 13, 9
     - +0.425
     - 3.880 to 4.252
   * - 2 (the committed seed)
     - 8, 1
     - +0.484
     - 3.957 to 4.338
   * - 3
     - 7, 4
     - +0.349
     - 3.870 to 4.250

The 9 crowded gcells at seed 1 lie in the middle of the strip (x 455 to 483 um, y 773 to 862 um), none at the table. With the same RTL and tree stage the south-west table gave 79, 2,116 and 181 at the same seeds with the write pins on the west edge, and 746, 1,024 and 1,276 with release 1.0's pins (runs record R26).

Trial sign-off run and its fixes
--------------------------------

A whole ``make signoff`` of the seed-2 layout, in a trial build of the same design without the fixes below, gave 27 checks passing and three failing:

- clocks: 58 of 17,401 clock pins over the 150 ps slew limit at tt, the worst 259.65 ps at ``u_prefetch.stage_beat[1]``. A region gate with 8 registers stands beside the mux, and its region of one leaf put the leaf buffer beside the gate, up to 700 um from its registers. The tree stage now gives a region of one leaf a root driver at the gate and a leg to a leaf among its sinks.
- faults: the delayed clock branch fault's clean run found no SPEF, as it did again in the record run below, where the cause is given.
- record: the figures moved against release 1.0's row, as a record run then renews.

Of the own checks, ``make capture-pulses-timed`` failed at tt: 10 of 50 sequences had a wrong pulse count at a picked leaf. ``scripts/occ_clocks.py`` picks the leaves that the capture bench watches, and records one gate's enable for each, while the bench follows that one enable. It had picked ``u_smp_fifo.write_gray[4]``, which stands behind the sample FIFO's root gate and a leaf gate in series, and recorded the root gate. It now picks gated leaves only among flops behind a single gate (9,046 of clk_core's and 10 of clk_smp's), and counts those behind two; with that the same layout passed at tt. Every other own check passed on the trial build: clock report, scan shift, four-state, capture pulses without delays, idle power (8.7%), SRAM read-data hold (+0.133 ns) and grid current (0.586 of the limit).

Record run
----------

The record run was ``make signoff SIGNOFF_FLAGS=--record`` in a checkout of commit dfc1704 with the layout built from that commit (the stages up to detailed placement reused from the trial build by content, the tree stage and everything after it built anew). The project's own checks ran after it at commit e1fcfbb, whose only change is the leaf picking above. The sign-off gave SIGNOFF FAIL with 29 checks passing and one failing:

- faults: 8 of 9 faults were caught. The delayed clock branch fault's clean run found no SPEF again: the fault's copy of the project holds none of the sign-off run's outputs, so the clock report that reads the sign-off extraction cannot run in it. The fault now reads the project's own extraction of the finished layout (``make own-spef``, the kit's slow, nominal and fast rules), which ``make signoff`` writes before the sign-off run; on this build the clock report passed with that extraction (45 rows within the limits), and ``signoff run --only faults`` then caught all 9 faults, this one included (9 of 9 items, 421 s). An extraction of the planted layout itself is refused, since the swapped cell no longer fits its wires, so the fault takes the extraction of the clean layout, as it took the sign-off run's before.
- record: the 19 figures were written to ``runs/signoff.csv`` and not compared, as a record run does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R23)
     - This run
   * - ``power_mw`` at tt with the workload's activity
     - 306.4 mW
     - 251.7 mW, against the goal of 280 mW
   * - Standard cells in it
     - 163.7 mW
     - 108.9 mW (sequential 40.3, combinational 31.4, clock 37.3)
   * - SRAMs, by their typical view and 6 mW each
     - 142.7 mW
     - 142.7 mW
   * - Worst setup slack at ss
     - +0.195 ns
     - +0.072 ns, the chain-end bound from ``u_smp_fifo.u_gate_sync.stage[1]`` to ``scan_out[14]`` (func, capture)
   * - Worst hold slack at ff
     - +0.043 ns (shift)
     - +0.074 ns (shift)
   * - Cells after synthesis; placed
     - 62,445; 79,554
     - 60,913; 79,423
   * - Standard-cell area
     - 1,049,320 um2
     - 976,436 um2
   * - Wire length
     - 5.00 m
     - 4.53 m
   * - Static IR drop
     - 0.89%
     - 0.60% (10.85 mV)
   * - Coverage, lines and branches
     - 99.3%, 98.3%
     - 99.3%, 98.0%
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 15 of 20

Own checks on the same build, at commit e1fcfbb:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make clock-report`` (sign-off SPEF)
     - pass, 45 rows; clk_core 4.274 ns insertion and 0.546 ns skew at ss in func and capture, 4.029 ns in shift
   * - ``make scan-shift``
     - pass, 16 chains, 17,386 flip-flops, longest 1,152
   * - ``make four-state``
     - pass, 10 control outputs known in all 2,854 samples after reset
   * - ``make capture-pulses``
     - pass, 50 sequences, exactly two pulses from each controller per capture, none in shift
   * - ``make capture-pulses-timed``
     - pass at ss, tt and ff with the routed delays
   * - ``make idle-power``
     - pass, idle 13.531 mW of 156.868 mW sustained, 8.6% (R23: 23.03 of 218.57 mW, 10.5%)
   * - ``make sram-read-hold``
     - pass, worst margin +0.100 ns (func at ss)
   * - ``make grid-current``
     - pass, worst 0.586 of the DC limit
   * - ``make check-floorplan``
     - pass, utilization 48.8% at the floorplan in the frozen outline
   * - ``make equivalence``
     - inconclusive after the 1,800 s budget: the clock tree stage's copies of the leaf gates (212) and 581 registers found no partner in the reference, first with the job of release 1.0, then with copied gates allowed, and then also with the gates taken as enables and the three resets named (open)

Worst setup and hold path of each path group at ss and ff, from the run's timing reports (``scripts/worst_paths.py build/signoff/positano_avg/timing``); the table leaves out tt, and capture repeats func at ss and ff except for scan_clk:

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
     - +0.780
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_prefetch.queue_rp[0]$_DFFE_PP0P_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_cfg
     - +4.126
     - ``u_bin_writer.u_drop_count.count[0]$_DFFE_PP0P_``
     - ``u_cfg_regs.axi_rdata[0]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_core
     - +0.337
     - ``u_resampler.u_square.product[10]$_DFF_P_``
     - ``u_resampler.g_channel[2].u_curve_term.partial[2][21]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_smp
     - +3.063
     - ``adc_valid``
     - ``u_smp_capture.valid_pin$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - setup
     - path delay
     - +0.072
     - ``u_smp_fifo.u_gate_sync.stage[1]$_DFF_PP0_``
     - ``scan_out[14]``
   * - func
     - ss_100C_1v60
     - hold
     - asynchronous
     - +0.827
     - ``u_rst_smp_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_smp_capture.sample_count[8]$_DFFE_PP0P_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_cfg
     - +0.406
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.488
     - ``u_weighting.wt_missing[2]$_DFF_PP0_``
     - ``u_threshold.t1_missing[2]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.454
     - ``adc_data[39]``
     - ``u_smp_capture.data_pin[39]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - setup
     - asynchronous
     - +6.095
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_cfg
     - +7.299
     - ``u_enc_interp.run_active$_DFFE_PP0P_``
     - ``u_cfg_regs.u_cg_tbl_wdata.u_cell_copy3``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_core
     - +2.905
     - ``dram_wr_dat_ready``
     - ``u_bin_writer.dram_wr_dat_data[42]$_DFFE_PP0P_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +4.549
     - ``adc_valid``
     - ``u_smp_capture.valid_pin$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - path delay
     - +6.539
     - ``u_enc_interp.pin_time[13]$_DFF_P_``
     - ``scan_out[1]``
   * - func
     - ff_n40C_1v95
     - hold
     - asynchronous
     - +0.239
     - ``u_rst_smp_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_smp_capture.sample_count[8]$_DFFE_PP0P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_cfg
     - +0.084
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.078
     - ``u_prefetch.ret_data_in[214]$_DFF_P_``
     - ``u_prefetch.stage_data[726]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.098
     - ``u_smp_fifo.entry[139]$_DFF_P_``
     - ``u_smp_capture.data_pin[58]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk_core
     - +7.155
     - ``u_occ_core.u_scan_en_sync.stage[2]$_DFF_PP0_``
     - ``u_occ_core.pulse_enable$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk_smp
     - +7.297
     - ``u_occ_smp.u_scan_en_sync.stage[2]$_DFF_PP0_``
     - ``u_occ_smp.first_pulse$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - path delay
     - +8.009
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - scan_clk
     - +16.044
     - ``u_rev_buffer.u_slot2_odd_0.u_macro``
     - ``u_rev_buffer.capture[198]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.643
     - ``u_occ_core.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.650
     - ``u_occ_smp.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_smp.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - hold
     - scan_clk
     - +0.345
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk_core
     - +8.534
     - ``u_occ_core.u_scan_en_sync.stage[2]$_DFF_PP0_``
     - ``u_occ_core.pulse_enable$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +8.954
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[1]$_DFF_PP0_``
     - ``u_occ_smp.first_pulse$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - path delay
     - +9.001
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - scan_clk
     - +17.652
     - ``u_rev_buffer.u_slot2_odd_0.u_macro``
     - ``u_rev_buffer.capture[198]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.162
     - ``u_occ_core.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.164
     - ``u_occ_smp.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_smp.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - hold
     - scan_clk
     - +0.074
     - ``u_smp_fifo.entry[667]$_DFF_P_``
     - ``u_resampler.window_data[179]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - setup
     - scan_clk
     - +6.825
     - ``scan_in[0]``
     - ``u_cfg_regs.next_weight[59]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - hold
     - scan_clk
     - +0.427
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - scan_clk
     - +8.279
     - ``scan_in[0]``
     - ``u_cfg_regs.next_weight[59]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - hold
     - scan_clk
     - +0.091
     - ``axi_wdata[28]``
     - ``u_cfg_regs.w_data[28]$_DFF_P_``

The project's equivalence proof is the one target of release 1.0 that this build does not hold, so it is not on main; the build is kept on the branch ``r11``.

Six mutants survive the bench. Three are release 1.0's (the gap counter's bit 29, the beat half of a kept group, the decision valid bit, as the README explains). The gated RTL draws three new ones that survive: ``run_n8[12]`` stuck at 1 where the prefetch loads its walk group at a run start, ``w_pending`` stuck at 1 in the cfg write start, and the prefetch's ``~drain_req`` stuck at 1 in its push condition. They were not analysed further; the bench is locked, so they stand as weaknesses of it.

