R26 region gates for the far corner, a second attempt at the full-load power
===========================================================================

R25 left two targets of release 1.0 missed by the gated design: the clock insertion limit, which the leaf gates of the far corner's units (prefetch and buffer, in the south-east) pushed past 4.5 ns, and the bound of 8 crowded gcells after global routing. This attempt moves the far corner's gates to the root of the tree, finds and removes three causes of late leaves in the clock tree stage, and then looks for a placement that routes. It was taken to global routing in trial builds beside the main build, on commit 4ef9973 with the gated RTL and flow of R25 and the changes below, with placement at 8 threads and the later stages at 4. Nothing was routed in detail or signed off.

The result: power and clock insertion are met at the clock tree stage, with the stage's estimate now set to foretell the sign-off extraction, but no placement of the gated netlist routed within 8 crowded gcells. The counts of 18 trial layouts range from 21 to 4,296, and they depend on how a few units settle around the table macro rather than on any one setting. The changes are therefore not in the build of this commit, and the power goal stays open in ``signoff/pending``.

RTL
---

The 22 gates of the prefetch (20) and of the buffer's two capture banks take the free clock (``clk_free``) in place of the unit's gated clock, and ``gate_en & enable`` in place of their own enable, so that the unit's root gate is folded into each of them. A register behind such a gate loads exactly when it did behind the two gates in series, since ``gate_en`` comes from a register of the power controller and both gates sample their enables in the same phase. ``signoff run --only design,bench`` passes (14 and 18 items). The synthesized netlist has 60,926 cells and 17,401 registers, area 4,399,571 by synthesis' own measure.

The clock tree stage stands such a gate beside the controller's mux with the root gates (``region_gate_patterns`` in ``flow/settings.tcl``) and grows a region tree from it, so its registers are no more stages from the pin than those of any other region. Its enable logic stays where placement put it.

Causes of late leaves in the clock tree stage
---------------------------------------------

The first build of this RTL read clk_core's leaves at 4.301 to 4.671 ns by the stage's own estimate, and the final database of the stage read 4.867 ns at the latest register with the slow extraction rules. Tracing the latest sinks on that database (OpenSTA, func mode, ss, placement parasitics) gave three causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Figures
     - Change
   * - The stage estimated wires with the wire model alone, while placement and the reports use the slow extraction rules
     - On R23's tree stage database the latest clk_core sink read 4.284 ns by the wire model and 4.482 ns by the rules; R23's sign-off extraction read 4.469 ns
     - ``flow/cts.tcl`` sets the slow extraction rules, so that the balance and the stage's figures foretell sign-off
   * - The SRAM clock pins were bisected with the registers of their region, and a bisection reaches the macros, which stand apart in the east, only after many splits
     - Unbalanced, the macros of slot 3 came at 4.79 ns, 0.5 ns after the latest register; 11 stages after the root gate against 9 in R23
     - The macros of each region get a tree of their own from the same root: 4.486 ns at the latest macro, unbalanced
   * - The mux2_8 of the core controller drove the 8 root gates, the 22 region gates and the ungated region
     - 0.265 pF; slew 0.686 ns, delay 0.775 ns at ss, and each gate then took 0.644 ns
     - Where the mux feeds more than 4 root gates it drives them through two clkinv_16 (``cts_mux_driver``)

With all three, on the same placement, clk_core's leaves came to 4.006 to 4.384 ns by the stage's estimate, and the stage's final database, after its repairs, read 4.360 ns at the latest clk_core sink, 4.357 ns for clk_cfg and 3.641 ns for clk_smp, all by the slow extraction rules. R23's corresponding figure was 4.482 ns.

A version that stood each region gate among its registers, fed by a trunk of its own from the mux, was dropped: the trunk took six stages to the gates and a gate drove its region from 450 um away, and clk_core's leaves came to 6.10 to 6.49 ns.

What the region gates cost
--------------------------

A region gate's enable is logic of its unit in the far corner, launched by registers whose clock arrives at about 4.2 ns, and it must settle at the gate beside the mux, whose clock arrives at 1.3 ns. After the tree stage the worst setup slack at ss was -0.474 ns, at the gate of the prefetch's staging entry 1 of slot 3: 25 levels of logic from ``keep_limit`` (4.2 ns) and three inverters over about 3 mm (1.6 ns). Four of the six worst clk_core endpoints were region gate enables, and the other two were in the resampler. After global routing on the placement of the pin version below, the worst slack was -0.400 ns and no region gate enable was among the worst five. These enables need either a shorter logic depth or a stage that times them before the tree; neither was tried.

Power
-----

The idle-power check on the tree stage's layout, with placement parasitics, as in R25 (``make idle-power POWER_DEF=...cts.def``):

.. list-table::
   :header-rows: 1

   * - Standard cells (mW)
     - Sequential
     - Combinational
     - Clock
     - Total
   * - Load window, this attempt
     - 52.3
     - 61.0
     - 49.2
     - 162.5
   * - Idle window, this attempt
     - 4.8
     - 1.7
     - 7.6
     - 14.2
   * - Load window, R23's tree stage
     - 103.0
     - 61.5
     - 54.3
     - 218.8
   * - Idle window, R23's tree stage
     - 12.9
     - 1.8
     - 8.5
     - 23.2

The load window falls by 56.3 mW (26%) and the idle window by 9.0 mW, and the ratio is 8.7% against the 12% limit. The clock network now falls too (49.2 against 54.3 mW), since the region trees of the far corner toggle only when their gates open and the leaf gates there no longer need copies. At the sign-off's typical corner and the same proportion, the standard cells would come to about 122 mW of R23's 163.7 mW, and ``power_mw`` to about 264 mW against the goal of 280 mW. That is an estimate from the tree stage; the sign-off's figure needs a routed layout.

Cells sized up by the repairs
-----------------------------

The specification's list of causes also names cells that the repairs sized up on paths with slack. On release 1.0's own build (R23's placement, whose tree stage repeats bit for bit), the tree stage's setup repair started with no failing path and sized 1,079 cells up (+0.196 mW at tt with the workload's activity) and 3,820 down (-0.544 mW), -0.399 mW in all. A power recovery after the setup repair (``repair_timing -recover_power``) took the standard cells from 220.5 to 219.0 mW after the timing ECO, with setup at +0.148 ns and no router violation, but left 14 crowded gcells after global routing against 8. So this cause is worth about 1.4 mW, and it is not taken.

Placement
---------

Each trial changed one thing against a base, was placed and taken through the tree stage and global routing, and was judged by the crowded gcells of the global route stage after its repairs. The DRAM port registers stand at their pins in every trial, as in R25. Unless noted the clock tree is this attempt's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Seed
     - Crowded gcells, first route and after repairs
     - Setup at ss after global routing (ns)
     - clk_core leaves by the tree stage (ns)
   * - This RTL, 1.0's pins, R25's tree stage
     - 2
     - 728, 746
     - -0.656
     - 4.301 to 4.671
   * - This RTL, 1.0's pins
     - 1
     - 802, 1,024
     - -3.023
     - 4.107 to 4.477
   * - This RTL, 1.0's pins
     - 3
     - 1,095, 1,276
     - -3.474
     - 4.766 to 5.141
   * - The band under slot 1 left open to placement
     - 2
     - 115, 313
     - -1.072
     - 4.826 to 5.203
   * - The band under slot 1 held to 50%
     - 2
     - 786, 767
     - -4.290
     - 4.693 to 5.065
   * - Placement seeded with release 1.0's register places
     - 2
     - 801, 673
     - -0.935
     - 4.160 to 4.536
   * - The clock nets marked as such before placement
     - 2
     - 684, 682
     - -0.794
     - 4.124 to 4.514
   * - ``dram_wr_*`` on the west edge above the table (0.27 to 0.36), ``enc_*`` and ``adc_*`` above them
     - 2
     - 108, 79
     - -0.400
     - 3.994 to 4.364
   * - The same
     - 1
     - 1,973, 2,116
     - -3.346
     - 4.082 to 4.453
   * - The same
     - 3
     - 69, 181
     - -2.051
     - 4.215 to 4.592
   * - The same, the table 13.8 um from the west edge
     - 2
     - 1,295, 2,102
     - -1.798
     - 3.964 to 4.335
   * - The same, the table 13.8 um from the west edge
     - 1
     - 1,180, 1,349
     - -1.190
     - 4.532 to 4.904
   * - The same, placement without timing
     - 1, 2, 3
     - 2,479, 2,264; 1,538, 2,609; 2,383, 3,433
     - -1.803, -9.501, -5.326
     - 
   * - The same, the rows over the read channels 6.9 um higher
     - 2
     - 2,446, 1,947
     - -4.173
     - 4.013 to 4.383
   * - ``dram_wr_*`` on the west edge at 0.49 to 0.58, ``enc_*`` and ``adc_*`` as in 1.0
     - 2
     - 1,520, 1,773
     - -3.069
     - 3.868 to 4.232
   * - This RTL and 1.0's pins, the rows over the read channels 6.9 um higher
     - 2
     - 5,907, 4,296
     - -7.077
     - 4.020 to 4.420
   * - R25's RTL (leaf gates in the far corner), this tree stage
     - 2
     - 15, 21
     - +0.006
     - 4.691 to 5.030
   * - The same
     - 1
     - 15, 26
     - -0.988
     - 4.413 to 4.791
   * - The same
     - 3
     - 930, 842
     - -3.302
     - 4.550 to 4.921

The counts fall into two groups, 21 to 313 and 673 to 4,296, and a seed moves one configuration from the first to the second as often as any change does. Release 1.0's own netlist sits at the edge of the first group: with R23's placement, the power recovery above or two more hold buffers from a repair at global routing took its 8 crowded gcells to 14 and 15.

What separates the groups is the table macro's east gap. In the bad layouts most of the crowded gcells are vertical ones in the gap, 71 um wide, which carries every wire between the strip and the south band west of the first slot column. Counting the nets whose pins lie both under and over the table's row and west of the gap's east edge: 257 in R23, 209 in the R25 RTL at seed 2 (21 crowded gcells) and 292 at seed 3 (842). The writer makes the difference: its own nets across the row were 82 in R23, 109 and 147 in those two layouts, since the placer splits its FIFO and pointers between the strip and the DRAM port registers at the south pins in a different way each time. With the write pins on the west edge the writer stays whole in the strip, and the crowding moves to the table's west passage (43 gcells: the table's port-0 address, its port-1 read data on the way to the interpolator, and the interpolator's own nets) and to the west end of the read channel between the first two rows (23 gcells, horizontal: the buffer's capture registers to the weighting unit, up to 192 wires of read data from the three slots in a 59 um channel). In the draws that fail, the writer packs against the west edge and the east gap fills with the weighting unit's nets.

Findings
--------

- The far corner's gates at the root hold the clock insertion limit: 4.360 ns by the stage's estimate with the sign-off's rules, against 4.482 ns for R23 by the same estimate and 4.469 ns at R23's sign-off.
- The gated design cuts the load window's standard-cell power at the tree stage by 26% (218.8 to 162.5 mW) and keeps the idle ratio at 8.7%.
- The region gate enables lose about 3 ns against leaf gates and missed setup by 0.474 ns after the tree stage.
- Gated or not, this floorplan leaves the routability of the table's passages to chance: release 1.0's count of 8 is one draw near the bottom of a wide spread. A bound of 8 crowded gcells after global routing cannot be held by reasoning about one layout; the passages need room that does not depend on where the placer puts the writer.
- Synthesis warns 21 times of a change that reaches a clock, gate, set or reset by two ways, as often as for release 1.0's RTL. In the gated RTL the warnings name registers behind the new gates, among them gates that also open in reset (``enable || !rst_n``) in front of registers with that asynchronous reset. The reset is released by a synchronizer just after a clock edge, while the gate's latch is closed, so no pulse is expected; this is reasoning, not a gate-level simulation.

Not run
-------

No gated layout was routed in detail, and none of the sign-off's checks ran on one beyond design and bench. Coverage, mutants, gatesim, equivalence, the rtl check, crossings, the own netlist simulations and the SRAM read-data hold were not run on this RTL. The power figures are the tree stage's, with placement parasitics, and the sign-off estimate of about 264 mW is scaled from them.

Next
----

The passages that fail are those of the table macro, whose two ports face away from the units that use them, between the strip and the south band. The third attempt changes the floorplan so that the writer cannot straddle the table's row and the passages keep spare tracks: either the write port and the writer on one side of the table with a placement region that holds the writer's registers there, or the table moved out of the way between the strip and the south band, at the north-west as the architecture's first floorplan has it, with the pins that stand there now moved along the edges. Each configuration is judged over three placement seeds at global routing, and taken on only if all three stay within 8 crowded gcells. The gated RTL, the region gates and the tree stage of this record are kept for it, on the branch ``wip-gating``.
