R24 power breakdown of release 1.0
==================================

This record splits the standard-cell power of release 1.0, the build of the release run R23 at commit f208b57, by unit and by class of cell, and asks what clock gates in front of the enable registers could save. Three power tables of that build are read. The first is the sign-off's power of every instance at tt with the workload's activity over the whole test. The other two are the load and idle windows of the idle-power check, computed again instance by instance in the same typical-corner session as ``make idle-power``, on the same routed DEF with the sign-off's typical SPEF and the same SAIF. The build's own files were read in place and nothing in it was written.

The run was ``make power-breakdown`` with ``BUILD``, ``SIGNOFF_OUT`` and ``POWER_BUILD`` set to the folders of the R23 build. It took 53 s on 3 threads, 17 s of them in the idle-power session, and wrote its tables to ``build/power_breakdown/``. The windows' instances sum to the idle-power check's result, which the target demands within 0.1%::

    idle_power: idle 23.029 mW, sustained 218.572 mW, ratio 10.5%, limit 12%: pass
    power_breakdown: load: standard cells 218.572 mW, the idle-power run gave 218.572 mW
    power_breakdown: idle: standard cells 23.029 mW, the idle-power run gave 23.029 mW

How cells are sorted
--------------------

The clock network is found by tracing the nets from the clock ports (``clk_core``, ``clk_smp``, ``clk_cfg`` and ``scan_clk``) through buffers, inverters, delay cells, the clock muxes and the clock gates, to the clock pins of 17,401 registers and 13 SRAMs. It holds 1,550 cells and the 10 clock gates, and no clock net reaches a data pin. Physical cells are known by their LEF class. A register is an enable register when it has a DE pin (sedfxtp), or when the logic before D gives back its own Q. For the second kind the cone before D, up to five cells deep and 14 inputs wide, is evaluated on every input value, and a net that is high or low exactly where D equals Q is the enable. Where no single net does this, the hold condition is kept as a function of several nets (a function group), and its enable fraction is an estimate that takes those nets as independent.

By instance name only the registers, the SRAMs and the cells inside the clock wrappers carry a unit. The combinational cells and the clock tree carry names that synthesis and the flow gave them, so the rule puts 79.4 of the 163.6 mW of the sign-off into ``top``. The tables below therefore give each unnamed cell the unit of the nearest registers that it feeds, and a clock cell the unit of the clock pins below it when they all lie in one unit. Both views are in ``breakdown.tsv``.

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Sign-off (mW)
     - Load (mW)
     - Idle (mW)
   * - Enable registers
     - 11,668
     - 55.0
     - 66.0
     - 10.5
   * - Other flip-flops
     - 5,733
     - 29.1
     - 36.7
     - 2.4
   * - Combinational
     - 60,442
     - 34.4
     - 63.3
     - 1.8
   * - Clock network
     - 1,550
     - 45.0
     - 52.5
     - 8.3
   * - Clock gates
     - 10
     - 0.13
     - 0.14
     - 0.05
   * - Physical cells (22,616 taps, 100,688 fill, 151 diodes, no decap)
     - 123,455
     - 0.0
     - 0.0
     - 0.0
   * - Standard cells
     - 79,403 and the physical cells
     - 163.6
     - 218.6
     - 23.0
   * - SRAMs, typical view
     - 13
     - 64.7
     - 76.8
     - 6.1

The sign-off's 306.4 mW is the 163.6 mW of standard cells, 64.7 mW of SRAMs by their typical view, and the 78 mW that the sign-off adds for the SRAMs (6 mW per macro). The flip-flops come to 84.1 mW and the clock gates to 0.13 mW, as known from the sign-off. The known split of 30.4 mW on 3,774 clock buffers and inverters and 49.0 mW on 58,218 combinational cells sorts cells by name. The trace finds 1,047 of those cells on clock nets (28.4 mW), and the other 2,727 (2.1 mW) drive data as hold and repair buffers. It also finds 500 buf_16 cells and the 3 clock muxes on clock nets (16.6 mW), which the names leave out. The timer's own groups, in the sign-off and in both windows, hold 0.05 mW less in the clock and as much more in the combinational cells. That is the four scan_clk buffers before the muxes, which the functional mode, having no scan_clk clock, takes as logic.

Where the full-load power goes
------------------------------

In the load window the registers take 102.7 mW (47%), the combinational cells 63.3 mW (29%) and the clock network 52.6 mW (24%) of the 218.6 mW. The enable registers alone take 66.0 mW, at 5.7 uW each, which is little more than the 5.2 uW that the clock costs a sedfxtp_1 at 106.25 MHz. The resampler and the weighting unit spend most, and the weighting unit's multipliers make it the largest combinational load.

.. list-table::
   :header-rows: 1

   * - Unit (owner)
     - Sign-off (mW)
     - Load (mW)
     - Load, registers
     - Load, combinational
     - Load, clock
     - Idle (mW)
   * - u_resampler
     - 36.0
     - 43.7
     - 22.3
     - 14.4
     - 6.9
     - 0.8
   * - u_weighting
     - 20.6
     - 35.8
     - 11.8
     - 19.0
     - 5.0
     - 0.0
   * - u_prefetch
     - 18.6
     - 27.3
     - 13.5
     - 6.3
     - 7.5
     - 0.2
   * - u_bin_writer
     - 21.2
     - 26.1
     - 14.9
     - 3.8
     - 7.4
     - 1.4
   * - u_rev_buffer
     - 15.1
     - 24.9
     - 6.6
     - 12.8
     - 5.4
     - 0.2
   * - u_event_out
     - 15.3
     - 18.8
     - 11.7
     - 0.9
     - 6.2
     - 0.6
   * - u_smp_fifo
     - 11.0
     - 13.0
     - 8.2
     - 0.8
     - 4.1
     - 1.3
   * - u_enc_interp
     - 9.7
     - 9.9
     - 6.1
     - 1.2
     - 2.5
     - 9.5
   * - u_threshold
     - 6.8
     - 9.5
     - 4.1
     - 3.0
     - 2.4
     - 0.2
   * - u_cfg_regs
     - 3.6
     - 3.6
     - 2.2
     - 0.0
     - 1.3
     - 3.6
   * - top (clock trunks, port logic)
     - 3.9
     - 4.2
     - 0.0
     - 0.7
     - 3.5
     - 3.5
   * - u_smp_capture, u_corr_table, u_power_ctrl, controllers, reset synchronizers
     - 1.8
     - 1.9
     - 1.3
     - 0.4
     - 0.2
     - 1.7
   * - All
     - 163.6
     - 218.6
     - 102.7
     - 63.3
     - 52.6
     - 23.0

In the idle window the root gates stop every region but the ungated branches, which the region table shows: the branch of ``clk_core`` below the core controller (1,672 clock pins, 6.3 mW of clock network), the ``clk_cfg`` tree (885 pins, 1.5 mW) and the small branch of ``clk_smp`` (98 pins, 0.4 mW). Of the 23.0 mW, the interpolator keeps 9.5 mW, of which 6.0 mW are its registers, while the configuration registers keep 3.6 mW and the trunks 3.5 mW.

.. list-table::
   :header-rows: 1

   * - Clock region
     - Cells
     - Clock pins
     - Load (mW)
     - Idle (mW)
   * - u_cg_prefetch, u_cg_bin_writer, u_cg_resampler, u_cg_event_out
     - 807
     - 9,638
     - 27.4
     - 0.0
   * - u_cg_rev_buffer, u_cg_weighting, u_cg_threshold, u_cg_smp_fifo
     - 455
     - 5,106
     - 16.7
     - 0.0
   * - u_occ_core (ungated clk_core branch)
     - 191
     - 1,672
     - 6.4
     - 6.3
   * - clk_cfg
     - 83
     - 885
     - 1.5
     - 1.5
   * - u_occ_smp (ungated clk_smp branch), the port buffers and scan_clk
     - 24
     - 113
     - 0.56
     - 0.55

Enable registers
----------------

The search finds 11,668 enable registers, where synthesis mapped 11,565 registers as enable flip-flops. Of these, 9,329 are sedfxtp cells with a DE pin. The other 2,236 have a reset or a set (sdfrtp and sdfstp, and 20 sdfxtp), and none of them stands behind a mux2: synthesis folded each enable into the AOI and OAI cells before D. The search finds 2,199 of them, 844 with one enable net and 1,355 as function groups. The 37 that it misses hold through logic deeper than five cells or wider than 14 inputs (14 of them ``u_prefetch.replay_group``, 9 ``u_cfg_regs.axi_rdata``). It also finds 140 registers that synthesis did not map as enable flip-flops but that hold their value under a condition, such as 80 bits of ``u_threshold.thresh``, counters and sticky flags. Beside the units that are known, 112 enable flip-flops lie in the table (64), the sample capture (24) and the power controller (24).

.. list-table::
   :header-rows: 1

   * - Unit
     - Found
     - DE
     - One net
     - Function
     - Mapped by synthesis
     - Found only
     - Mapped only
   * - u_bin_writer
     - 2,500
     - 2,228
     - 132
     - 140
     - 2,498
     - 5
     - 3
   * - u_event_out
     - 2,100
     - 1,984
     - 62
     - 54
     - 2,095
     - 7
     - 2
   * - u_prefetch
     - 1,903
     - 1,588
     - 210
     - 105
     - 1,905
     - 20
     - 22
   * - u_smp_fifo
     - 1,428
     - 1,408
     - 17
     - 3
     - 1,428
     - 0
     - 0
   * - u_enc_interp
     - 849
     - 740
     - 36
     - 73
     - 841
     - 8
     - 0
   * - u_cfg_regs
     - 800
     - 385
     - 142
     - 273
     - 809
     - 0
     - 9
   * - u_rev_buffer
     - 804
     - 384
     - 0
     - 420
     - 800
     - 4
     - 0
   * - u_resampler
     - 651
     - 548
     - 3
     - 100
     - 645
     - 6
     - 0
   * - u_weighting
     - 256
     - 0
     - 230
     - 26
     - 256
     - 0
     - 0
   * - u_threshold
     - 259
     - 0
     - 86
     - 173
     - 176
     - 83
     - 0
   * - u_corr_table, u_smp_capture, u_power_ctrl, u_occ_core, u_occ_smp
     - 118
     - 64
     - 23
     - 31
     - 112
     - 7
     - 1
   * - All
     - 11,668
     - 9,329
     - 941
     - 1,398
     - 11,565
     - 140
     - 37

Grouped by enable net, the registers form 2,350 groups of at most 43 registers, because the layout's repeaters split each wide enable over several nets. Followed back through those repeaters to its source, each enable gathers its register again, and 1,539 groups remain. The prefetch's staging registers (``u_prefetch.stage_data``) load on six enables, one for each beat of the three slots, of 256 or 220 registers, and ``u_enc_interp.settings_copy`` loads 340 shadow registers of weights and thresholds in the configuration unit. The 1,398 registers of function groups mostly stand alone (1,269 groups), since each bit's condition runs through nets of its own. The columns give the registers' power and the clock network shared out evenly over the clock pins below each cell, in the load window.

.. list-table::
   :header-rows: 1

   * - Size (bits)
     - Groups by net
     - Registers
     - Registers (mW)
     - Clock share (mW)
     - Groups by source
     - Registers
     - Registers (mW)
   * - 1
     - 1,367
     - 1,367
     - 7.4
     - 4.6
     - 1,269
     - 1,269
     - 6.8
   * - 2 to 3
     - 145
     - 359
     - 1.5
     - 1.0
     - 77
     - 185
     - 0.5
   * - 4 to 7
     - 205
     - 1,104
     - 6.2
     - 3.7
     - 25
     - 113
     - 0.4
   * - 8 to 15
     - 457
     - 5,330
     - 30.7
     - 17.5
     - 23
     - 211
     - 0.8
   * - 16 to 31
     - 172
     - 3,362
     - 19.3
     - 9.6
     - 16
     - 391
     - 2.1
   * - 32 to 63
     - 4
     - 146
     - 0.8
     - 0.3
     - 39
     - 1,618
     - 9.3
   * - 64 and more
     - 0
     - 0
     - 0.0
     - 0.0
     - 90
     - 7,881
     - 46.0

The enable fraction is T1/(T0+T1) of the enable net in the SAIF, or T0/(T0+T1) where the register loads on a low net. A net that never toggles in a window has a fraction of 0 or 1, and the group table gives its toggle count beside it. In the idle window most registers sit behind closed root gates, so their fraction there costs nothing.

.. list-table::
   :header-rows: 1

   * - Enabled (load window)
     - Groups by net
     - Registers
     - Registers (mW)
     - Clock share (mW)
     - Registers enabled so in the idle window
     - Their idle power (mW)
   * - Never
     - 492
     - 1,212
     - 5.3
     - 3.2
     - 11,468
     - 10.1
   * - Under 1%
     - 513
     - 1,138
     - 4.8
     - 2.8
     - 18
     - 0.1
   * - 1 to 10%
     - 598
     - 5,939
     - 33.8
     - 18.1
     - 6
     - 0.0
   * - 10 to 50%
     - 389
     - 2,157
     - 13.4
     - 8.1
     - 4
     - 0.0
   * - Over 50%
     - 358
     - 1,222
     - 8.7
     - 4.7
     - 172
     - 0.2

The 8,289 enable registers that load in under 10% of the load window take 43.9 mW themselves and 24.0 mW of the clock network shared out to them. That is 43.8% of the 155.3 mW that the flip-flops, the clock network and the clock gates spend at full load. The largest groups by source are these:

.. list-table::
   :header-rows: 1

   * - Enable
     - Registers
     - Unit
     - Enabled, load
     - Registers, load (mW)
     - Gate estimate, load (mW)
   * - ``u_enc_interp.settings_copy``
     - 340
     - u_cfg_regs
     - 0.01%
     - 0.89
     - 1.00
   * - The six enables of ``u_prefetch.stage_data``
     - 1,500
     - u_prefetch
     - 12.5%
     - 9.18
     - 7.68
   * - ``u_weighting.load``
     - 230
     - u_weighting
     - 0.01%
     - 1.15
     - 1.35
   * - ``u_rev_buffer.read_done[0]`` and ``[1]``
     - 384
     - u_rev_buffer
     - 50%
     - 2.98
     - 1.11
   * - ``u_resampler.rs_valid``
     - 128
     - u_bin_writer, u_prefetch
     - 100%
     - 0.67
     - -0.01
   * - Seven whole entries of ``u_smp_fifo.entry``
     - 616
     - u_smp_fifo
     - 6.25%
     - 3.42
     - 3.16

Clock pin of each register
--------------------------

The clock-only power of a register type is the mean internal power of the registers of that type on which no pin but the clock toggles, in either window (SAIF TC 0). The load window's energy per clock cycle divides each register's power by its own clock net's rate. The sign-off's figure is lower where root gates stood closed for part of the whole test. The energy per cycle equals the Liberty's internal energy of the clock pin, 0.0493 pJ for sedfxtp_1.

.. list-table::
   :header-rows: 1

   * - Cell
     - Registers
     - Sign-off (uW)
     - Load (uW)
     - Load (pJ per cycle)
   * - sedfxtp_1, _2, _4
     - 64, 14, 5
     - 3.61, 4.49, 3.68
     - 3.77, 4.48, 3.67
     - 0.0493
   * - sdfrtp_1, _2, _4
     - 830, 143, 188
     - 3.95, 3.78, 4.17
     - 4.22, 4.18, 4.98
     - 0.0472
   * - sdfxtp_1, _2, _4
     - 319, 38, 4
     - 3.46, 2.93, 3.16
     - 4.00, 3.34, 3.70
     - 0.0398
   * - sdfstp_1, _2, _4
     - 83, 23, 1
     - 2.27, 2.20, 2.20
     - 2.28, 2.20, 2.20
     - 0.0414
   * - dfrtp_1, _2
     - 12, 3
     - 4.17, 4.13
     - 4.17, 4.13
     - 0.0404

The registers of one type differ in power by their clock, 106.25 MHz for the core, 100 MHz for the samples and 53.1 MHz for the configuration domain.

Clock gates for the enable groups
---------------------------------

An sky130_fd_sc_hd__sdlclkp_4 gate at tt, with the median input slew of 0.074 ns at the groups' clock pins, spends 0.0273 pJ per cycle on its clock pin and 0.0539 pJ more on each cycle that it is open, at 16 register loads. Its clock pin adds 0.0145 pJ per cycle to the net that drives it. Each sedfxtp_1 behind a closed gate saves 0.0553 pJ per cycle: its clock-only energy and the charge of its clock pin. The least group that pays for a gate follows from these figures.

.. list-table::
   :header-rows: 1

   * - Enabled
     - Least group that pays
   * - 0 to 10%
     - 1 register
   * - 25%
     - 2 registers
   * - 50%
     - 3 registers
   * - 75%
     - 6 registers

The estimate below takes every group at its own enable fraction, clock rate and register types, and adds up the groups that pay. It is an estimate, and the most that such gating could save: it leaves out the wire of each gated net, the area of the gates, the timing of their enables and the tree's rebuilding. A latch gate needs its enable before the rising edge, and many enables arrive late in the cycle. The function groups rest on the fraction taken with their nets as independent.

.. list-table::
   :header-rows: 1

   * - Window
     - Groups that pay
     - Registers
     - Saving at most, estimate (mW)
   * - Load, groups by net
     - 1,878 of 2,350
     - 10,565
     - 46.6
   * - Load, groups by source
     - 1,138 of 1,539
     - 10,982
     - 50.3
   * - Idle, groups by net
     - 759 of 2,350
     - 2,207
     - 7.6
   * - Idle, groups by source
     - 656 of 1,539
     - 2,208
     - 8.0

At full load the saving lies mostly in the writer, event path, prefetch and sample FIFO (12.9, 11.2, 8.6 and 7.2 mW by source). In the idle window it lies in the ungated interpolator (4.5 mW, 832 registers) and the configuration registers (1.9 mW, 800 registers). The enables that load nearly every cycle do not pay, such as the resampler's (94%) and the 128 position registers of the writer and the prefetch that load on ``u_resampler.rs_valid``.

Failures seen
-------------

The target was run once on each of three bad inputs, and each time it stopped with a clear message and exit 2. With the design's scope in the load SAIF renamed (``dut`` to ``dut_moved``), the idle-power session stopped before any table was written::

    idle_power: load.saif holds no net of positano_avg_tb.dut
    power-breakdown: FAIL: the idle-power session stopped

The breakdown script alone, given the same SAIF and good tables, failed on its own check::

    power_breakdown: FAIL: load.saif names no net of the database in positano_avg_tb.dut

With the recorded sustained power raised from 218.572 to 218.900 mW (0.15%), the totals did not match::

    power_breakdown: FAIL: load: the instances sum to 218.572 mW of standard cells, the idle-power run gave 218.900 mW

With a folder that holds no activity, the target stopped before any session::

    power-breakdown: FAIL: build/no_such_run/load.saif is missing or unreadable

The changed idle-power script was also run on the R23 build as ``make idle-power`` runs it, without tables. It exited 0 and wrote the same report as R23, ``idle 23.029 mW, sustained 218.572 mW, ratio 10.5%, limit 12%: pass``.

What was not run
----------------

No gate was built and no layout was changed, so the savings are estimates from the cell views. The SRAMs' power comes from their typical view only. The activity counts no glitches, and the sign-off's table covers the whole test, reset and prefill included. An unreadable input was not tried, because the session runs as root and reads every file. The owner of an unnamed cell rests on the nearest registers that it feeds, which places logic shared between units with only one of them.
