R31 a layout ready for change: spare cells, the traffic past the table, three-draw trials, hold in the timing ECO and the capture check behind gates in series
===========================================================================================================================================================

Release 1.2 (runs record R30) is signed off, but its layout holds at one placement draw: on R29's floorplan global routing after its repairs left 5 crowded gcells at placement seed 3 and 195 and 181 at seeds 1 and 2, and it has no spare cells, so a fix after tape-out would need new base layers. This record covers the changes made for release 1.3 and the trials that judged them. The record run of the result is R32.

Pins and outline held to release 1.2
------------------------------------

Release 1.2 fixed only the ``evt_*`` and ``axi_*`` pins. The pin placer chose the others inside their stretches after a first global placement, so any new placement could move them. ``scripts/pin_places.py`` now writes ``flow/pin_places.txt`` from release 1.2's routed DEF (the R30 build), with every signal pin's edge, layer and box, and the floorplan draws all 704 pins from it. The pins are drawn rather than placed because the pin placer rounded the 0.485 um depth of the 426 south and north met2 pins up to 0.49 um, which the sign-off's frozen check caught on a first candidate build (426 changes in ``pins``). ``make check-floorplan`` compares every pin with the table.

``scripts/frozen_start.py`` writes ``signoff/release_1.2_start.def`` from the same DEF: the die, the 729 rows, the 13 macros and the 706 pins. The sign-off's ``[frozen]`` section keeps ``pins``, ``pin_order`` and ``outline`` against it. The check wants cells in its start view, so the macros are kept. ``signoff run --only frozen`` passed 3 of 3 items on release 1.2's own routed DEF, and failed ``pins`` and ``pin_order`` on that DEF with ``evt_valid`` moved to the west edge by the planted fault ``west_event_pin``.

Spare cells
-----------

A stage after global placement (``flow/spares.tcl``) builds groups of spare cells. Each group has two inv_2, two nand2_2, two nor2_2, an a21oi_2, an o21ai_2, an a22o_2, a mux2_2, an xnor2_2, a buf_4, two dfxtp_1 and a dfrtp_1, and a conb_1 whose low output ties every input of the other 15 cells, the flip-flops' clock, data and reset included. The flip-flops therefore load no clock tree and sit in no scan chain. The gates and the tie net carry the database's don't-touch flag, so no repair, resizing or buffering changes them. The flip-flops are left free, because a don't-touch flip-flop stops the clock tree builder, and no later stage touches a flip-flop whose clock is tied.

The stage counts the cells of the function, as global placement left them, in 10 um bins, and leaves out the cells that global placement left over macros and their halos (970 on the committed layout), since legalization moves those. It places groups one at a time at the bin centre that reaches the most cells not yet within 140 um, until every cell is reached, and then drops groups whose cells others reach. The 140 um leave 10 um of the specification's 150 um reach to the bins' size and to legalization. Over the trials below the stage placed 95 to 106 groups, 1,520 to 1,696 cells.

``make spare-cells`` (``scripts/spare_cells.py``) reads a placed or routed DEF and the mix, the reach and the masters that are not cells of the function from the specification's table (Floorplan, Spare cells). It fails where a group's mix differs from the table, where a spare input is not on its own group's tie net, where a spare output or the tie's unused pin drives another pin, where a tie net reaches a pin outside its group, where a spare is unplaced or misnamed, where no group exists, and where a cell of the function lies farther than 150 um from every group, which it reports as areas. It runs in ``make ci`` on the placed layout and among the own checks of ``make signoff`` on the routed one, and the planted fault ``untied_spare`` takes one spare input off its tie net in the placed DEF for the sign-off's faults check. Its results while it was written:

.. list-table::
   :header-rows: 1

   * - DEF
     - Result
   * - Placed layout of a first build with the spare stage (93 groups)
     - PASS, 93 groups, 1,488 spare cells, 1.54% of the 96,887 standard cells, 15,243 um2, farthest cell of the function 145.4 um from a group
   * - Release 1.2's placed layout, which has no spares
     - FAIL, no spare cell groups
   * - Test layouts with groups on a 200 um lattice, 16 of them taken out of the west strip
     - FAIL, 31,643 cells of the function farther than 150 um from every group, the farthest 508.8 um, in one area of the strip
   * - The placed layout with the planted fault
     - FAIL, 1 spare input pin on no net driven by a tie cell output (``spare_g000_inv_0`` pin A)

Each of a cell missing from a group, a wrong master, an unplaced spare, a spare output joined to a functional net, a spare input driven by the table macro, a spare input on a functional tie cell and a stray pin on a tie net made it fail once on a hand-edited copy. The share counts taps and fill among the standard cells. R32 gives its result on the committed layout, placed and routed.

The traffic past the table
--------------------------

``scripts/gap_traffic.py`` counts, from the global routes of a layout, the nets that pass the table macro in its west gap (11.96 um with the core margin) and its east gap (93.1 um), by the unit of each net's driver and loads and by direction, and the tracks that their guides take on each layer at every gcell edge along the gap against the tracks that the gap holds beside the power grid. On release 1.2's layout (R29's build, seed 3):

.. list-table::
   :header-rows: 1

   * - Gap
     - Layer
     - Tracks
     - Lost to the grid
     - Supply
     - Demand at the worst cut
     - Use
   * - west
     - met2 + met4
     - 38
     - 0
     - 38
     - 25
     - 66%
   * - east
     - met2
     - 202
     - 9
     - 193
     - 184
     - 95%
   * - east
     - met4
     - 100
     - 5
     - 95
     - 120
     - 126%
   * - east
     - met2 + met4
     - 302
     - 14
     - 288
     - 300 (y 455.4 um)
     - 104%

The east gap carries 113 nets from end to end, 282 more that end at the 484 cells that stand in a piece of rows 33 um wide between its two halos, and 192 between those cells. By signal, the largest flows north to south are the bin writer's FIFO to its write-data registers at the south pins (123 signals, with 10, 4 and 4 more through the gap's cells), the resampler's bins to the writer (38), the prefetch's walk to its request queue (20), ten scan chains from the north-east pins to flip-flops under the table, and the DRAM base address of the cfg registers (8). The writer's FIFO stands on both sides of the table: its 2,048 flip-flops spread from x 408 to 1,734 um and from the south band up to y 816 um into the strip.

Trials over three draws
-----------------------

Each candidate was built from the frozen netlist through placement, the spare cells, the clock tree stage and global routing at placement seeds 1, 2 and 3 (the base at more), at 4 threads, and judged by the crowded gcells that the global route stage leaves after its repairs (the stage fails on more than 8), the setup slack at ss after global routing, and the clock tree stage's leaves at the slow corner: the latest leaf of each domain against the 4.5 ns insertion limit, and the spread from the earliest to the latest against the 0.6 ns skew limit. The figures come from the trials' stage logs.

The candidates, each with its reason from the count above:

- Base: release 1.2's floorplan, with the spare cells and every pin fixed at release 1.2's place.
- Fence at the mouth: the writer's FIFO flip-flops, its entry gates and the logic that only they feed (3,448 cells, 65,515 um2) in a fence of 360 um by 260 um at the north mouth of the east gap, at a cell density of 0.7, so that only the FIFO's read data, and not the FIFO itself, crosses the gap.
- Fence lifted: the same fence 100 um further north, clear of the mouth, at a density of 0.6.
- Gaps 40/40: the gap between the slot 2 and slot 3 columns narrowed from 60 to 40 um, which moves slots 1 and 2 east by 20 um and widens the table's east gap to 113.1 um, about 64 more vertical tracks.
- Gaps 40/50: the same by 10 um, an east gap of 103.1 um.
- No rows in the gap: the 33 um piece of rows between the east gap's halos taken out, so that the gap's 484 cells and the nets that end at them move to the gap's mouths.
- One spare group: the base with the stage's reach set beyond the die, which leaves one group, to see what the spare cells cost.
- East halo 20 um: the slot 3 column 20 um inside the core's east edge in place of 30 um, which moves all three columns 10 um east and widens the table's east gap to 103.1 um with both column gaps as they were. The room east of slot 3, with the 20 um die margin outside the core, is then 40 um, as wide as the gap that carries slot 1's write data.

The first six ran with the pins placed by the pin placer at the places of the pin table, which gave the south and north pins a depth of 0.49 um. Once the pins were drawn with release 1.2's exact shapes, the base's draws changed with them (seed 2 went from 6 to 35 crowded gcells), so the base and the 40/50 gaps were run again, and the last two candidates ran only with drawn pins.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Seed
     - Crowded gcells, first route / after repairs
     - Setup at ss after global routing (ns)
     - clk_core leaves (ns)
     - clk_cfg leaves (ns)
     - clk_smp leaves (ns)
     - Spare groups
   * - Base, pins placed
     - 1
     - 17 / 25
     - -0.050
     - 4.125 to 4.498
     - 4.132 to 4.382
     - 3.338 to 3.512
     - 96
   * - Base, pins placed
     - 2
     - 14 / 6
     - +0.405
     - 3.929 to 4.343
     - 3.964 to 4.275
     - 3.163 to 3.422
     - 95
   * - Base, pins placed
     - 3
     - not kept / 64
     - +0.189
     - 4.484 (latest)
     - not kept
     - not kept
     - 93
   * - Base, pins placed
     - 4
     - 36 / 24
     - +0.339
     - 3.910 to 4.282
     - 3.915 to 4.170
     - 3.134 to 3.384
     - 96
   * - Fence at the mouth
     - 1
     - 963 / 1494
     - -2.087
     - 3.837 to 4.219
     - 3.840 to 4.109
     - 3.091 to 3.391
     - 97
   * - Fence at the mouth
     - 2
     - 2230 / 2954
     - -3.197
     - 3.905 to 4.277
     - 3.916 to 4.213
     - 3.176 to 3.450
     - 99
   * - Fence at the mouth
     - 3
     - 1359 / 1311
     - -2.520
     - 3.915 to 4.289
     - 3.911 to 4.143
     - 3.131 to 3.436
     - 102
   * - Fence lifted
     - 1
     - 1752 / 1398
     - -0.306
     - 3.920 to 4.292
     - 3.931 to 4.164
     - 3.213 to 3.399
     - 105
   * - Fence lifted
     - 2
     - 1277 / 1777
     - -3.447
     - 4.174 to 4.545
     - 4.180 to 4.429
     - 3.376 to 3.666
     - 99
   * - Fence lifted
     - 3
     - 1530 / 1475
     - -4.590
     - 4.029 to 4.397
     - 4.031 to 4.276
     - 3.314 to 3.526
     - 101
   * - Gaps 40/40
     - 1
     - 22 / 20
     - -0.238
     - 4.211 to 4.584
     - 4.218 to 4.452
     - 3.441 to 3.697
     - 102
   * - Gaps 40/40
     - 2
     - 92 / 176
     - -1.094
     - 4.120 to 4.491
     - 4.145 to 4.362
     - 3.350 to 3.550
     - 106
   * - Gaps 40/40
     - 3
     - 40 / 12
     - -0.636
     - 4.091 to 4.462
     - 4.092 to 4.328
     - 3.302 to 3.563
     - 99
   * - Gaps 40/50
     - 1
     - 19 / 6
     - +0.307
     - 4.206 to 4.600
     - 4.225 to 4.455
     - 3.411 to 3.633
     - 95
   * - Gaps 40/50
     - 2
     - 19 / 6
     - +0.147
     - 4.204 to 4.578
     - 4.209 to 4.450
     - 3.413 to 3.708
     - 98
   * - Gaps 40/50
     - 3
     - 31 / 34
     - -0.298
     - 4.006 to 4.376
     - 4.019 to 4.218
     - 3.256 to 3.520
     - 104
   * - No rows in the gap
     - 1
     - 144 / 78
     - +0.274
     - 4.031 to 4.402
     - 4.047 to 4.275
     - 3.232 to 3.440
     - 97
   * - No rows in the gap
     - 2
     - 36 / 53
     - +0.379
     - 4.002 to 4.374
     - 4.003 to 4.239
     - 3.209 to 3.458
     - 97
   * - No rows in the gap
     - 3
     - 18 / 72
     - +0.015
     - 3.946 to 4.312
     - 3.976 to 4.262
     - 3.148 to 3.466
     - 96
   * - Base, pins drawn
     - 1
     - 160 / 48
     - +0.202
     - 4.283 to 4.656
     - 4.304 to 4.522
     - 3.493 to 3.719
     - 95
   * - Base, pins drawn
     - 2
     - 51 / 35
     - +0.165
     - 4.315 to 4.693
     - 4.327 to 4.665
     - 3.617 to 3.871
     - 104
   * - Base, pins drawn
     - 3
     - 23 / 14
     - +0.401
     - 3.986 to 4.356
     - 4.012 to 4.216
     - 3.191 to 3.444
     - 103
   * - Base, pins drawn
     - 4
     - 791 / 426
     - -0.798
     - 3.898 to 4.269
     - 3.899 to 4.137
     - 3.158 to 3.387
     - 100
   * - Base, pins drawn
     - 5
     - 21 / 12
     - +0.466
     - 3.936 to 4.309
     - 3.947 to 4.190
     - 3.191 to 3.365
     - 102
   * - Base, pins drawn
     - 6
     - 31 / 54
     - -0.049
     - 4.195 to 4.564
     - 4.241 to 4.502
     - 3.430 to 3.669
     - 99
   * - Base, pins drawn
     - 7
     - 59 / 54
     - +0.039
     - 4.109 to 4.480
     - 4.117 to 4.379
     - 3.345 to 3.500
     - 101
   * - One spare group, pins drawn
     - 2
     - 69 / 55
     - +0.076
     - 4.177 to 4.555
     - 4.188 to 4.403
     - 3.386 to 3.637
     - 1
   * - One spare group, pins drawn
     - 3
     - 33 / 20
     - +0.322
     - 3.936 to 4.306
     - 3.938 to 4.251
     - 3.160 to 3.440
     - 1
   * - Gaps 40/50, pins drawn
     - 1
     - 34 / 27
     - +0.262
     - 4.140 to 4.511
     - 4.161 to 4.352
     - 3.344 to 3.565
     - 100
   * - Gaps 40/50, pins drawn
     - 2
     - 35 / 33
     - +0.514
     - 4.213 to 4.591
     - 4.228 to 4.491
     - 3.441 to 3.728
     - 96
   * - Gaps 40/50, pins drawn
     - 3
     - 16 / 14
     - -0.206
     - 3.982 to 4.351
     - 3.989 to 4.276
     - 3.231 to 3.481
     - 106
   * - East halo 20 um, pins drawn
     - 1
     - 5 / 4
     - +0.085
     - 4.100 to 4.479
     - 4.108 to 4.354
     - 3.305 to 3.563
     - 100
   * - East halo 20 um, pins drawn
     - 2
     - 3 / 3
     - +0.231
     - 4.138 to 4.518
     - 4.147 to 4.375
     - 3.352 to 3.532
     - 101
   * - East halo 20 um, pins drawn
     - 3
     - 2 / 5
     - +0.417
     - 4.160 to 4.531
     - 4.160 to 4.417
     - 3.372 to 3.558
     - 102

A fence at a density of 0.85 found no room in detailed placement (DPL-0036) at all three seeds.

The congestion pictures (``make congestion-image`` in each trial build, three seeds side by side from seed 1, joined with ImageMagick's ``montage``) mark the crowded gcells after the repairs: ``r31_congestion_base.png`` (pins drawn, seeds 1 to 3), ``r31_congestion_fence.png``, ``r31_congestion_fence_lifted.png``, ``r31_congestion_gaps_40_40.png``, ``r31_congestion_gaps_40_50.png``, ``r31_congestion_no_rows.png`` and ``r31_congestion_east_halo.png`` (the committed floorplan).

What the trials show:

- The base layout routes at one seed in three or fewer, as release 1.2 did: with drawn pins it left 12 to 426 crowded gcells over seeds 1 to 7. Its crowded gcells stand in the table's east gap, at either mouth or along it, and sometimes at the foot of the first column gap.
- Both fences made routing far worse, 1,311 to 2,954 crowded gcells with setup down to -4.6 ns. The placer closes a fence to every other cell, so the strip loses the fence's free area to the FIFO alone, and the strip's other logic spills into the table's gaps, the first column gap and the first read channel, where the first route of the lifted fence shows the whole east gap and both lowest column gaps crowded. The fence at the mouth did bring clk_core's latest leaf to 4.22 to 4.29 ns at all three seeds, which shows where the late leaves come from (below).
- Taking width from the second column gap clears the table's gap but crowds that column gap at its foot and where it meets the second read channel, since it carries slot 2's write data and the return data from the south pins: at 40/40 it left 12 to 176 crowded gcells, at 40/50 6 to 34.
- The cells in the gap help more than they cost: without them 53 to 78 gcells stay crowded, at the gap's mouths, where the nets that ended in the gap now turn.
- The spare cells are not what crowds the gap: with one group the base left 55 and 20 at seeds 2 and 3.
- The 10 um taken from the east edge route at every seed: 4, 3 and 5 crowded gcells after the repairs, with setup at ss after global routing +0.085, +0.231 and +0.417 ns. ``scripts/gap_traffic.py`` on the global routes of seed 1 counts 314 vertical tracks free in the east gap against a demand of 293 at its worst cut (93%, against 104% in release 1.2), with met4 at 108%.

Clock tree stage
----------------

Traced on the tree stage's databases (OpenSTA, func, ss, placement parasitics), the latest unbalanced clk_core leaves are the bin writer's FIFO entries in the south band, behind the writer's root gate u_cg_bin_writer beside the controller at the middle of the west edge and a copy of an entry's leaf gate, on every layout traced (base seed 1, 40/40 seed 1, east halo 20 um seeds 2 and 3). On the base layout at seed 1 the latest leaf (``u_bin_writer.fifo[415]``, x 1,650 to 1,725 um, y 33 to 82 um) read 4.602 ns unbalanced. On the 40/40 layout at seed 1 the path to ``u_bin_writer.fifo[311]`` (x 688 to 793 um, y 35 to 139 um) took:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - Port, port buffer, controller gate, controller mux and its two inverters
     - 1.34
   * - Root gate u_cg_bin_writer (input slew 0.183 ns from the inverter that drives all 31 root and region gates)
     - 0.46
   * - Four tree inverters over 2,400 um, from the middle of the west edge to the south band
     - 0.85
   * - Two buf_16, which give the leaf gates the true clock, driving 19 and 25 loads at slews of 0.36 and 0.30 ns
     - 0.85
   * - The entry gate's copy and its clkbuf_16 booster
     - 0.65

The balance then brings every other leaf to within 0.1 ns of the latest. The FIFO's 2,048 flip-flops spread over the strip and the south band, since it feeds the write-data registers that placement holds at the south pins, and the fence trials show that with the FIFO north the latest leaf comes 0.2 to 0.3 ns earlier.

Four changes to the tree stage were tried on the tree stage's input databases of the trials, each on the placements named:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Latest clk_core leaf (ns), before and after
   * - Repeaters every 1,800 or 2,400 um in place of 1,200 um
     - fewer stages on the long legs
     - 4.484 to 4.578 and 4.559 (base, seed 3, pins placed)
   * - clkbuf_16 in place of buf_16 above leaf gates
     - the two buf_16 above the entry gates take 0.85 ns
     - 4.584 to 4.786 (40/40, seed 1)
   * - Load limit of a tree driver 0.25 or 0.20 pF in place of 0.35 pF
     - sharper slews at every stage
     - 0.25 pF: 4.498 to 4.362 (base, seed 1), 4.343 to 4.545 (base, seed 2), 4.584 to 4.515 (40/40, seed 1), 4.600 to 4.497 and 4.578 to 4.510 (40/50, seeds 1 and 2), 4.479 to 4.434, 4.518 to 4.535 and 4.531 to 4.409 (east halo 20 um, seeds 1 to 3); 0.20 pF: 4.498 to 4.400, 4.343 to 4.500, 4.584 to 4.429
   * - The writer's 32 entry gates stood uncopied beside their root gate, each the root of a region of its own
     - takes the two buffers and the booster off the FIFO's leaves
     - 4.479 to 5.051, 4.518 to 5.030 and 4.531 to 4.987 (east halo 20 um, seeds 1 to 3): the root gate then drives 34 loads and each entry gate a leg of five inverters to the south band

None helps at every placement, and none went into the flow.

The committed layout
--------------------

Release 1.3 takes release 1.2's floorplan with the slot columns 10 um further east, the spare cells and the pins drawn at release 1.2's places, at placement seed 1. Its global routing holds at each of the three seeds (4, 3 and 5 crowded gcells, setup not negative). Its clock insertion does not: clk_core's latest leaf at the tree stage came to 4.479, 4.518 and 4.531 ns at seeds 1 to 3, over the 4.5 ns limit at seeds 2 and 3, with spreads of 0.379, 0.380 and 0.371 ns within the 0.6 ns limit, and clk_cfg and clk_smp within both limits. Seed 1 is committed because its latest leaf is the earliest of the three. On its sign-off extraction clk_core's insertion came to 4.439 ns and its skew to 0.587 ns (R32), within the limits but not within release 1.2's 4.401 ns. Clock insertion at every draw therefore stays open, after the fence, which held it at every seed but broke routing, and the four tree-stage changes above. What limits it is the writer's FIFO in the south band, some 2,400 um of tree from the clock pins behind two gates in series.

Hold in the timing ECO
----------------------

The timing ECO (``flow/eco.tcl``) now extracts each corner's wires by its own rules, as sign-off does (the slow rules for the slow corner, the min rules for the fast one; before it used the nominal rules for both at its first and last reports), and after its setup sizing reads hold at both corners of its constraints, which leave scan_en free and so time the functional and the shift paths together. It repairs the hold that its own changes broke in up to two rounds, each legalized and routed again, and fails the stage on any hold miss left. Tried on release 1.2's ECO database with one leaf clock buffer (``ctree_13022047``, a buf_16 of a register leaf) swapped for a clkdlybuf4s50_2, so that its registers clock late, which left hold at -0.233 ns at ff and -0.360 ns at ss after the setup sizing:

.. list-table::
   :header-rows: 1

   * - Hold rounds
     - Hold at ss / ff after the setup sizing (ns)
     - Result
   * - 0
     - -0.360 / -0.233
     - the stage fails: ``eco: hold misses by 0.360 ns after 0 rounds``, exit 1, and the database is kept apart as ``eco.violations.odb``
   * - 2
     - -0.360 / -0.233
     - the first round added or resized 542 cells and routed them with no violation; hold +0.449 / +0.100 ns, setup unchanged at +0.323 / +2.873 ns

On release 1.2's own ECO database with the hold margin raised from 0.05 to 0.15 ns, to make the repair run, one round added or resized 6,530 cells and routed them clean, and hold at ff rose from +0.093 to +0.151 ns while setup at ss fell from +0.323 to +0.297 ns. On the committed layout hold never fell below the 0.05 ns margin after the setup sizing, so the ECO repaired nothing there (R32 gives its figures).

Capture check behind gates in series
------------------------------------

``scripts/occ_clocks.py`` now traces each leaf's whole gate chain and counts, for each controller, the flip-flops ungated, behind one gate and behind two gates in series. Beside the deepest and shallowest ungated leaf and the deepest singly gated leaf, it picks behind gates in series the deepest leaf and the deepest leaf behind the chain that clocks the most flip-flops, behind another root gate where there is one. It fails where a controller drives no flip-flop of a class found under the other, or where a chain has more gates than it picks behind (two). The capture bench (``tb/capture_tb.sv``) is locked and follows one gate a leaf, so for a leaf behind gates in series the include gives it the gate nearest the leaf. That gate's clock edges come only through the gates before it, so the edges that it passes, which the leaf must take exactly, are the edges that every gate of the chain passed, and a gate before it that drops a shift pulse shows as a missing shift pulse at the leaf.

A first version changed the bench to latch the enable of every gate of a chain, and made ``make capture-pulses`` watch leaves too. The sign-off's lock check failed on the changed bench in the first record run of this layout, which was stopped (R32). The bench is the locked file again. Without delays a gate's edge and its leaf's edge fall in one time step, and the locked bench then reported pulses through closed gates at singly gated leaves too, so ``make capture-pulses`` watches the controllers' output nets alone, as in release 1.2, and the leaves are watched in ``make capture-pulses-timed``.

Flip-flops of each class, and the leaves watched, on the committed layout's routed netlist:

.. list-table::
   :header-rows: 1

   * - Controller
     - Ungated
     - Behind one gate
     - Behind two gates
   * - u_occ_core
     - 621 (2 watched)
     - 9,046 (1 watched)
     - 5,308 (2 watched: ``u_weighting.weight[9]`` behind u_cg_weighting and a weight gate, ``u_bin_writer.fifo[815]`` behind u_cg_bin_writer and a FIFO entry gate)
   * - u_occ_smp
     - 98 (2 watched)
     - 10 (1 watched)
     - 1,418 (2 watched: ``u_smp_fifo.write_gray[4]`` behind u_cg_smp_fifo and the write pointer's gate, ``u_smp_fifo.entry[87]`` behind u_cg_smp_fifo and an entry gate)

On that netlist the 50 sequences passed at tt with the router's delays, on the extraction of the first record run and on the project's own, with 10 leaf clock pins (R32 gives all three corners). The planted fault ``root_gate_without_scan_enable`` ties the scan enable of the root gate in front of the doubly gated core leaf that stands behind its own root gate (u_cg_bin_writer on this netlist) low. With the routed delays at tt the bench then finds that leaf wrong in 49 of 50 sequences on the project's own extraction (``wrong 0 0, leaves wrong 1  FAILED``) and the controllers right, while the clean netlist passes, and the sign-off's faults check runs it so. A root gate's enable held on through shift is not seen by this check, because the bench takes its expected count from the gate's own pins. The idle-power check and its fault ``ungated_weighting`` cover a gate that never closes.

``make capture-pulses-rtl``, the capture bench on the RTL, fails: the sample FIFO's assertion at ``rtl/smp_fifo.sv`` line 234 fires 58 times, before and after this change, and it is listed as an open item.
