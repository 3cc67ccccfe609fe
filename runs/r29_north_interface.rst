R29 the event and AXI ports back on the north edge: pin-edge check, floorplan trials and record run
===================================================================================================

Release 1.1's floorplan moved the ``evt_*`` and ``axi_*`` pins, with clk_core, clk_cfg and their resets, from the north edge to the west edge (runs record R27), where the requirements' interfaces put the event stream and the AXI4-Lite port on the north edge, by the host interface. Nothing caught the move, because no check looked at a pin's edge. This run adds that check, weighs floorplans that keep the interface's edges, takes the best one through a whole sign-off with ``--record``, and says why each figure moved against release 1.1's release run R28.

Pin-edge check
--------------

The interface specification now gives each port's edge, and the part of that edge, in a table (Pin edges). ``make pin-edges`` (``scripts/pin_edges.py``) reads a placed or routed DEF and fails where a port stands on another edge or another part of it than the table gives, where a pin stands on the east edge or on no edge, where a port matches no row, and where a port of the netlist's top module has no pin. It runs among the own checks of ``make signoff`` on the routed layout and in ``make ci`` on the placed layout, and the planted fault ``west_event_pin`` moves ``evt_valid`` to the west edge of the placed DEF for the sign-off's faults check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - R28, release 1.1's routed DEF
     - FAIL, 172 pins break the table (every ``evt_*`` and ``axi_*`` pin on the west edge)
   * - R23, release 1.0's routed DEF
     - FAIL, 5 pins break the table (clk_core, clk_cfg, rst_core_n, rst_cfg_n and scan_clk on the north edge, where the table now gives the west edge); with the table's first version, which gave them the north edge, it passed with 704 pins
   * - The placed DEF of this build with the planted fault
     - FAIL, 1 pin breaks the table (``evt_valid`` on the west edge at 0.500 of its length)
   * - This build, placed and routed
     - PASS, 704 pins

Floorplan trials
----------------

Each candidate was built from the frozen netlist through placement, the clock tree stage and global routing, and judged by the crowded gcells of the global route stage (first route, and after its repairs, where the stage fails on more than 8), the setup slack after global routing at ss, and the latest clk_core leaf of the clock tree stage against the 4.5 ns insertion limit. Runs marked 8 placed at 8 threads, the others at 4, and the flow now places at 4 threads, so that the committed layout repeats its trial exactly. The figures come from each trial's stage logs.

The candidates, with the reason for each:

- A, the first of the two candidates proposed for the north pins: the table in the north-west corner as in release 1.1, and the 177 north pins of release 1.0 in their order and spacing moved 669.3 um east, over the table's east gap and the first slot column's north band, with the event and AXI port registers held at their pins.
- B, the second of them: the table on the west edge at the third buffer row, mirrored so that its register port faces north, with the ``enc_*`` pins under it and the north pins at release 1.0's places over the threshold, the event path and ``cfg_regs``.
- C: the north-west table lowered by 27.6 um under the north pins at release 1.0's places, so that their registers stand in a band above the table.
- D: the table in the south-west, raised by 89.7 um over a bay for the writer and its ``dram_wr_*`` pins, with the north pins at release 1.0's places.
- E and F: the north-west table mirrored, lowered by 27.6 um (E) or not (F), the ``evt_*`` and ``axi_*`` pins at release 1.0's places and the clocks and resets on the west edge.
- S: release 1.0's arrangement with the gated netlist, the table in the south-west level with the lowest buffer row and mirrored, ``dram_wr_*`` under the first slot column, the ``evt_*`` and ``axi_*`` pins at release 1.0's places, the clocks and resets at the middle of the west edge, and the event, AXI and DRAM port registers held at their pins. From seed 2 on, the band under the table is held to the channel density, since at seed 2 the placer put the writer's FIFO there and its leaves came at 4.911 ns.
- S with the write stream under the table, at release 1.1's 0.01 to 0.24 of the south edge, where its port registers then stand in the band under it.
- Va, Vb, Vc: S with the table 48.3 um lower, with the write stream spread to 0.10 to 0.38 of the south edge, or with the ``enc_*`` pins above the ``adc_*`` pins.
- W: S with the gap between the first two slot columns narrowed from 60 to 40 um, which widens the table's east gap from 73.1 to 93.1 um. R28's global routes used at most 71 vertical tracks of that gap (met2 51, met4 20, at 300 um above the south edge), against about 195 in 60 um; the gap between slots 2 and 3 carried 161 and stays at 60 um.
- X: W with that gap at 30 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Seed
     - Setup after placement (ns)
     - Crowded gcells, first route and after repairs
     - Setup after global routing (ns)
     - clk_core leaves by the tree stage (ns)
   * - A
     - 2 (8), 1, 3
     - +0.163, +0.360, +0.422
     - 1,650 and 5,790; 1,689 and 2,449; 1,651 and 4,738
     - -2.014, -1.890, -1.288
     - 4.255 to 4.642; 4.466 to 4.842; 4.340 to 4.710
   * - B
     - 2 (8), 1, 3
     - +0.275, +0.253, +0.365
     - 5,395 and 7,990; 4,949 and 4,662; 6,462 and 7,697
     - -4.277, -6.659, -3.299
     - 4.575 to 4.946; 4.137 to 4.514; 4.337 to 4.710
   * - C
     - 2 (8), 1, 3
     - +0.444, +0.119, +0.111
     - 6,914 and 7,945; 6,180 and 8,593; 4,120, stopped
     - -2.911, -1.523, not reached
     - 4.652 to 5.041; 4.266 to 4.639; 4.466 to 4.953
   * - D
     - 2 (8)
     - +0.247
     - 2,384 and 2,355
     - -7.484
     - 4.393 to 4.763
   * - E
     - 2 (8)
     - +0.015
     - 1,428 and 2,015
     - -2.144
     - 3.911 to 4.281
   * - F
     - 2 (8)
     - -0.037
     - 2,263 and 2,500
     - -1.142
     - 3.784 to 4.153
   * - S
     - 2 (8)
     - +0.104
     - 53 and 44
     - -1.109
     - 4.520 to 4.911
   * - S with ``dram_wr_*`` under the table (0.01 to 0.24)
     - 2
     - +0.245
     - 1,020 and 728
     - -1.524
     - 4.471 to 4.849
   * - S, band under the table held
     - 1, 2 (8), 3 (8)
     - +0.333, -0.032, +0.056
     - 59 and 51; 867 and 1,254; 969 and 1,008
     - -0.602, +0.016, -2.877
     - 3.994 to 4.434; 4.083 to 4.464; 4.351 to 4.728
   * - Va, Vb, Vc
     - 1
     - +0.298, +0.144, -0.174
     - 38 and 293; 1,262 and 949; 31 and 46
     - -0.123, -2.504, -0.246
     - 3.804 to 4.173; 3.988 to 4.360; 4.175 to 4.546
   * - W (committed, seed 3)
     - 1, 2, 3
     - +0.491, +0.348, +0.125
     - 125 and 195; 221 and 181; 11 and 5
     - +0.088, -0.517, +0.501
     - 4.032 to 4.414; 4.186 to 4.559; 4.091 to 4.480
   * - X
     - 1, 2, 3
     - +0.349, +0.070, +0.054
     - 103 and 279; 88 and 32; 21 and 49
     - -0.443, +0.471, +0.172
     - 4.235 to 4.607; 4.213 to 4.585; 4.170 to 4.541

What the trials show:

- The table fills 683 um of the strip's 763 um, and its two gaps, 11.96 and 73.1 um wide, give about 258 vertical tracks on met2 and met4 after the layer adjustments (21 per 6.9 um gcell in the east gap). Counted on the tree stage's layout, 288 nets cross the table's rows in E at seed 2, most of them the 172 ``evt_*`` and ``axi_*`` pins' nets and the logic behind them, and 252 and 248 cross them in S at seeds 2 and 1: the writer's port wires to the south pins, the prefetch's inputs from the strip and the table's own read data.
- So every north-west arrangement overflows the gaps (A, C, E, F), and so does any table that cuts the strip in its middle (B), where 650 to 900 nets cross each row of the strip between 100 and 1,400 um in R28's placement. The south-west table sits at the edge of the gaps' capacity, and the seed decides, as in R26: the crowding lies in the east gap in the bad draws and in the west gap in the good ones. The 40 um column gap gives the east gap 60 more tracks, and W's spread, 5 to 195, is the narrowest of the south-west trials that reached an 8-gcell draw; at 30 um (X) the insertion passed 4.5 ns at every seed.
- From the north edge, the clock trees' insertion came to 4.51 to 5.04 ns (A to D), because the writer and the prefetch lie about 2 mm south of the pins, and only trees rooted at the middle of the west edge stayed under 4.5 ns at some seeds. The clock and reset pins of the core and cfg domains, and scan_clk beside them, therefore stand at the middle of the west edge, and the interface specification's pin table gives them there. In W the latest leaves are the writer's FIFO registers in the south band under the first slot column.

The congestion pictures (``make congestion-image``) of three trials, with the crowded gcells marked: ``r29_congestion_e2.png`` (E, seed 2, the north-west table, crowding in both gaps and the band above it), ``r29_congestion_s2.png`` (S with the band held, seed 2, the east gap of the south-west table full and crowding scattered over the strip) and ``r29_congestion_w3.png`` (W, seed 3, the committed layout, 5 crowded gcells at the table's east gap and the south band).

Power at the tree stage, with placement parasitics and the workload's activity (``make idle-power POWER_DEF=build/flow/cts/cts.def`` in the trial builds):

.. list-table::
   :header-rows: 1

   * - Trial
     - Load window, standard cells (mW)
     - Idle window (mW)
     - Ratio
   * - W, seed 3 (committed)
     - 158.884 (sequential 52.604, combinational 56.868, clock 49.412)
     - 15.177
     - 9.6%
   * - E, seed 2
     - 156.312 (sequential 52.261, combinational 55.435, clock 48.616)
     - 14.138
     - 9.0%
   * - R26's tree stage of release 1.1's design, for comparison
     - 162.5
     - 14.2
     - 8.7%

At the tree stage the committed layout draws 2.6 mW more in its load window than the north-west table of E, 0.8 mW of it in the clock network, and its idle ratio stays under the 12% limit. Both lie below the tree-stage figure of release 1.1's design in R26.

The committed floorplan is W at seed 3: the table macro 6.9 um inside the west edge of the core, level with the lowest buffer row and mirrored about its horizontal axis, the first column gap 40 um, the ``evt_*`` and ``axi_*`` pins at release 1.0's places from the pin table ``flow/north_pins.txt`` (generated by ``scripts/north_pins.py`` from release 1.0's routed DEF), the ``dram_wr_*``, ``enc_*`` and ``adc_*`` pins in release 1.0's stretches, and the clocks and resets at 0.49 to 0.54 of the west edge. Its build repeated the trial's placed DEF bit for bit.

First record run and its fix
----------------------------

A first ``make signoff SIGNOFF_FLAGS=--record`` of this layout at commit e7fcbd7 failed the sign-off's electrical check at ss in all three modes: two pins over the 1 ns slew limit, the input of ``load_slew32696`` and the output of ``load_slew32695`` at 1.048 ns. The timing ECO's design repair had put a buf_2 on a net that its route then made 470 um long, down the east gap of slot 3, and the ECO checked slews only before it routed its changes again. On the slow extraction rules that the ECO uses the pin read 0.960 ns, over its 10% margin. The ECO now repairs slew again on the new routes, up to two rounds: the first round resized 3 cells and the second found nothing, the pin came to 0.547 ns, and ``signoff run --only parasitics,electrical`` on that layout passed 28 of 28 items. Every other check that the first run reached passed, lvs and rtl among them. It was stopped after lvs, before drc and faults, so that the record run below could start on the mended layout.

Record run
----------

The record run was ``make signoff SIGNOFF_FLAGS=--record`` at commit 8e19a8a, in a clone of the project whose build was copied from the main build of e7fcbd7; ``make`` rebuilt it from the clock tree stage on, since the ECO's new setting counts among those stages' inputs, and the stages before the ECO repeated the main build's databases. It ran from 12:36 to 13:41 UTC, and ``make signoff`` ended with 0. The sign-off command gave SIGNOFF PASS with 29 checks passing; the lock check was not applicable in that clone, which stands where the locked files are not found, and the record check wrote the 19 figures to ``runs/signoff.csv`` without comparing them::

    PASS  slack        66 of 66 items passed
    PASS  clocks       27 of 27 items passed
    PASS  drc          3 of 3 items passed, 2525 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 232 s
            note: 1 faults are planted only at a release
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS positano_avg: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The faults check planted ten faults, the new ``west_event_pin`` among them, and each failed its check; the idle-power fault runs only with ``--release``. Every own check of ``make signoff`` passed on the same build, and ``make equivalence``, ``make early`` and ``make check-floorplan`` passed on the layout of e7fcbd7, before the ECO's second slew round added or resized 3 cells; they were run again on the release build (runs record R30).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R28)
     - This run
     - Why it moved
   * - ``power_mw`` at tt with the workload's activity
     - 251.7 mW
     - 256.2 mW, against the goal of 280 mW
     - the clock network rose from 37.3 to 40.1 mW and the combinational logic from 31.4 to 33.0 mW, with 0.31 m more wire and 1,898 more repair cells; the sequential 40.3 mW and the SRAMs' 142.8 mW stay (not broken down by unit)
   * - Idle-power ratio (own check, typical SPEF)
     - 8.6% (13.53 of 156.87 mW)
     - 9.5% (15.38 of 162.60 mW)
     - the idle window's clock network rose from 7.18 to 8.36 mW and its combinational logic from 1.50 to 2.19 mW; not broken down further
   * - Worst setup slack at ss
     - +0.072 ns, the chain-end bound to ``scan_out[14]``
     - +0.393 ns, from ``dram_wr_dat_ready`` to ``u_bin_writer.dram_wr_dat_data[63]`` (func, capture); the chain-end bounds now +0.887 ns
     - the write stream's pins stand under the first slot column, east of where release 1.1 had them, and the ready fans out to the writer's 64 data registers at the pins; the chain ends moved with the units
   * - Worst hold slack at ff
     - +0.074 ns (shift), +0.078 ns (func)
     - +0.083 ns in func, capture and shift, from ``u_prefetch.ret_data_in[160]`` to ``u_prefetch.stage_data[160]``
     - the same return-to-staging paths of the prefetch, 9 ps longer
   * - clk_core insertion and skew at ss (``make clock-report``, sign-off SPEF)
     - 4.274 ns, 0.546 ns
     - 4.401 ns, 0.556 ns
     - the latest leaves are the writer's FIFO registers in the south band under the first slot column, farther from the clock pins than the writer of release 1.1
   * - Clock slew at tt
     - 146 ps
     - 139 ps
     -
   * - Crowded gcells after global routing
     - 4
     - 5
     - the committed seed of the new floorplan
   * - Cells placed; standard-cell area
     - 79,423; 976,436 um2
     - 81,321; 1,002,648 um2
     - repair buffers on the longer nets through the table's gaps and to the north pins
   * - Wire length
     - 4.53 m
     - 4.84 m
     - the same nets
   * - Static IR drop
     - 0.60% VDD, 0.46% VSS
     - 0.49% VDD (8.75 mV), 0.45% VSS
     - not analysed
   * - Grid current, worst share of the DC limit
     - 0.586
     - 0.557
     -
   * - SRAM read-data hold, worst margin
     - +0.100 ns
     - +0.076 ns (func at ss)
     - not analysed; the margin is an estimate on the SRAMs' typical view
   * - Coverage, mutants
     - 99.3% and 98.0%; 29 of 30, 15 of 20
     - the same
     - the RTL is unchanged

The ports' budgets, the worst slack of the paths from and to each group's ports in func mode, taken from the sign-off's endpoint slacks (``timing/func/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Setup at ss, in and out (ns)
     - Hold at ff, in and out (ns)
   * - ``evt_*``
     - 4.2
     - +0.487 (``evt_ready``), +3.112
     - +0.216, +0.258
   * - ``axi_*``
     - 7.5
     - +8.094, +9.437
     - +0.120, +0.215
   * - ``adc_*``
     - 4.5
     - +3.132
     - +0.152
   * - ``enc_*``
     - 4.2
     - +2.242
     - +0.170
   * - ``dram_*``
     - 5.1
     - +0.393 (``dram_wr_dat_ready``), +0.969
     - +0.241, +0.321

The capture checks' leaf picks count the same flip-flops as in R28: behind ``u_occ_core`` 621 ungated, 9,046 behind one gate and 5,308 behind two, behind ``u_occ_smp`` 98, 10 and 1,418.

Worst setup and hold path of each path group at ss and ff, from the run's timing reports (``scripts/worst_paths.py build/signoff/positano_avg/timing``); capture repeats func at ss and ff except for scan_clk:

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
     - +0.579
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_rev_buffer.al_missing[1]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_cfg
     - +3.501
     - ``u_bin_writer.u_drop_count.count[0]$_DFFE_PP0P_``
     - ``u_cfg_regs.axi_rdata[0]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_core
     - +0.393
     - ``dram_wr_dat_ready``
     - ``u_bin_writer.dram_wr_dat_data[63]$_DFFE_PP0P_``
   * - func
     - ss_100C_1v60
     - setup
     - clk_smp
     - +3.132
     - ``adc_data[42]``
     - ``u_smp_capture.data_pin[42]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - setup
     - path delay
     - +0.887
     - ``u_smp_fifo.u_core_reset_sync.stage[1]$_DFF_PP0_``
     - ``scan_out[15]``
   * - func
     - ss_100C_1v60
     - hold
     - asynchronous
     - +1.304
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_weighting.weight[61]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_cfg
     - +0.460
     - ``axi_araddr[8]``
     - ``u_cfg_regs.ar_addr[8]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.463
     - ``u_event_out.storage[1527]$_DFF_P_``
     - ``u_event_out.storage[1696]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.471
     - ``u_smp_capture.data_pin[20]$_DFF_P_``
     - ``u_smp_fifo.entry[460]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - setup
     - asynchronous
     - +6.037
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_rev_buffer.al_missing[1]$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_cfg
     - +7.283
     - ``u_enc_interp.run_active$_DFFE_PP0P_``
     - ``u_cfg_regs.axi_rdata[0]$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_core
     - +2.868
     - ``dram_wr_req_ready``
     - ``u_bin_writer.req_addr[14]$_DFFE_PP0P_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +4.589
     - ``adc_data[42]``
     - ``u_smp_capture.data_pin[42]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - setup
     - path delay
     - +6.840
     - ``u_smp_fifo.u_core_reset_sync.stage[1]$_DFF_PP0_``
     - ``scan_out[15]``
   * - func
     - ff_n40C_1v95
     - hold
     - asynchronous
     - +0.430
     - ``u_rst_core_sync.u_sync.stage[1]$_DFF_PN0_``
     - ``u_power_ctrl.draining$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_cfg
     - +0.109
     - ``u_cfg_regs.weight[8][14]$_DFF_PP0_``
     - ``u_cfg_regs.next_weight[142]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.083
     - ``u_prefetch.ret_data_in[160]$_DFF_P_``
     - ``u_prefetch.stage_data[160]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.118
     - ``u_smp_fifo.entry[38]$_DFF_P_``
     - ``u_smp_capture.data_pin[14]$_DFF_P_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk_core
     - +7.189
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_core.done$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk_smp
     - +6.727
     - ``u_occ_smp.armed$_DFF_PP0_``
     - ``u_occ_smp.first_pulse$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - path delay
     - +7.877
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - scan_clk
     - +16.194
     - ``u_corr_table.u_table.u_macro``
     - ``u_corr_table.tbl_rdata[27]$_DFFE_PP_``
   * - shift
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.666
     - ``u_occ_core.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.631
     - ``u_occ_smp.u_scan_en_sync.stage[1]$_DFF_PP0_``
     - ``u_occ_smp.u_scan_en_sync.stage[2]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - hold
     - scan_clk
     - +0.385
     - ``axi_araddr[8]``
     - ``u_cfg_regs.ar_addr[8]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk_core
     - +8.569
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_core.done$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +8.776
     - ``u_occ_smp.armed$_DFF_PP0_``
     - ``u_occ_smp.first_pulse$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - path delay
     - +8.961
     - ``u_occ_core.done$_DFF_PP0_``
     - ``u_occ_smp.g_start_sync.u_start_sync.stage[0]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - scan_clk
     - +17.702
     - ``u_corr_table.u_table.u_macro``
     - ``u_corr_table.tbl_rdata[1]$_DFFE_PP_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.169
     - ``u_occ_core.u_scan_en_sync.stage[0]$_DFF_PP0_``
     - ``u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.158
     - ``u_occ_smp.u_scan_en_sync.stage[1]$_DFF_PP0_``
     - ``u_occ_smp.u_scan_en_sync.stage[2]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - hold
     - scan_clk
     - +0.083
     - ``u_prefetch.ret_data_in[160]$_DFF_P_``
     - ``u_prefetch.stage_data[160]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - setup
     - clk_core
     - +0.393
     - ``dram_wr_dat_ready``
     - ``u_bin_writer.dram_wr_dat_data[63]$_DFFE_PP0P_``
   * - capture
     - ss_100C_1v60
     - setup
     - clk_smp
     - +3.132
     - ``adc_data[42]``
     - ``u_smp_capture.data_pin[42]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - setup
     - path delay
     - +0.887
     - ``u_smp_fifo.u_core_reset_sync.stage[1]$_DFF_PP0_``
     - ``scan_out[15]``
   * - capture
     - ss_100C_1v60
     - setup
     - scan_clk
     - +6.077
     - ``scan_in[0]``
     - ``u_cfg_regs.tbl_wdata[8]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - hold
     - clk_core
     - +0.463
     - ``u_event_out.storage[1527]$_DFF_P_``
     - ``u_event_out.storage[1696]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - hold
     - clk_smp
     - +0.471
     - ``u_smp_capture.data_pin[20]$_DFF_P_``
     - ``u_smp_fifo.entry[460]$_DFF_P_``
   * - capture
     - ss_100C_1v60
     - hold
     - scan_clk
     - +0.484
     - ``axi_araddr[8]``
     - ``u_cfg_regs.ar_addr[8]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - clk_core
     - +2.868
     - ``dram_wr_req_ready``
     - ``u_bin_writer.req_addr[14]$_DFFE_PP0P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - clk_smp
     - +4.589
     - ``adc_data[42]``
     - ``u_smp_capture.data_pin[42]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - setup
     - path delay
     - +6.445
     - ``rst_core_n``
     - ``u_rev_buffer.al_missing[1]$_DFF_PP0_``
   * - capture
     - ff_n40C_1v95
     - setup
     - scan_clk
     - +8.011
     - ``scan_in[0]``
     - ``u_cfg_regs.tbl_wdata[8]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - hold
     - clk_core
     - +0.083
     - ``u_prefetch.ret_data_in[160]$_DFF_P_``
     - ``u_prefetch.stage_data[160]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - hold
     - clk_smp
     - +0.118
     - ``u_smp_fifo.entry[38]$_DFF_P_``
     - ``u_smp_capture.data_pin[14]$_DFF_P_``
   * - capture
     - ff_n40C_1v95
     - hold
     - scan_clk
     - +0.109
     - ``u_cfg_regs.weight[8][14]$_DFF_PP0_``
     - ``u_cfg_regs.next_weight[142]$_DFF_P_``
