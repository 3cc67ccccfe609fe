R25 leaf clock gates in every unit, a first attempt at the full-load power
=========================================================================

This record covers the first attempt at the power of release 1.1: a clock gate for every enable group of the units, and a clock tree stage that copies each gate into the leaves of the tree. The breakdown of R24 puts 43.8% of the flip-flop and clock power at full load on enable registers that load in under a tenth of the cycles. The attempt was taken from the RTL to global routing in trial builds beside the main build, at 4 and 8 threads, on commit 0d34538 with the changes below. It was judged at the clock tree stage and at global routing, and no layout was routed in detail or signed off. The gated design does not hold two targets of release 1.0 there: the clock insertion limit and the bound of 8 crowded gcells after global routing. It is therefore not in the build of this commit, and the power goal stays open in ``signoff/pending``.

RTL
---

Synthesis infers no clock gate in this design. Every functional clock passes the mux of its test controller, and synthesis takes no enable of a register whose clock comes through a mux of two clocks (a test block of 16 words of 32 bits showed the same, and without the mux it gated all 512 bits). The gates are therefore written into the RTL behind the clock-gate wrapper, as the root gates already are. Each group of 8 or more registers that loads on one condition gets a ``clock_gate`` whose enable is that condition and whose test enable is ``scan_en``, and its registers lose their enable. Groups under 8 registers, the handshake valid and ready registers, the synchronizers, the controllers and registers whose load condition comes straight from an input port stay as they are.

.. list-table::
   :header-rows: 1

   * - Units
     - New gates
     - Registers behind a new gate
   * - bin writer, weighting, threshold
     - 42
     - 2,801
   * - event path, sample FIFO
     - 50
     - 3,444
   * - prefetch, buffer, line table
     - 24
     - 2,312
   * - encoder interpolator, cfg registers, resampler
     - 82
     - 2,238

Two corrections followed. The arrays whose entries are clocked by gates of their own were first unpacked arrays written from a generate loop. Synthesis and the bench took them, but the Yosys reading that the sign-off's rtl check makes leaves each of them a memory that it cannot map, since its write ports have different clocks, so nine arrays are packed now (their registers are named ``fifo[216]`` for ``fifo[3][24]``, and so on). The sign-off's bench, which runs Verilator in two states, then failed the ``registers`` test at seed 9: a configuration register behind a gate read 00000000 for 000f4240 after the power-on reset, since a reset that is low from the start has no falling edge, and the closed gate passes no clock edge in reset. Every gate in front of registers with an asynchronous reset now also opens while that reset is asserted, and ``signoff run --only design,bench`` passes with 14 and 18 items.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Release 1.0 (R23)
     - Gated
   * - Cells
     - 62,458
     - 60,642
   * - Standard-cell area (um2)
     - 801,576
     - 700,443
   * - Clock gates
     - 10
     - 208
   * - Enable flip-flops (edfxtp)
     - 9,329
     - 32
   * - Flip-flops
     - 17,401
     - 17,401

Every bench test passed unchanged on the RTL of each group of units (``make bench``, all twelve tests). The units of the first, second and fourth rows were proved equal to their 1.0 RTL with ``scan_en`` at 0. For the prefetch, buffer and table that proof ended without an answer, and only their synthesized netlist was proved equal to their new RTL. After the arrays were packed the whole synthesized netlist was proved equal to the RTL, and the gates' opening in reset came after every proof. Enable faults planted on purpose showed five that the bench passes and the equivalence proof catches: the clear term left out of the event drop counter's gate, the flush left out of the sample FIFO's read pointer gate, the clear left out of the interpolator's bins-left gate, the settings copy's gate held open, and a change to the writer's gate for the end of a dropped burst. The locked bench has no run that reaches them.

Clock tree
----------

The tree stage treats a gate inside a unit as a leaf gate, apart from the root gates that the top names (``u_cg_*``). It clusters the gate's registers as the tree clusters any sinks, copies the gate for each cluster beside it, with its enable and test enable, and hangs each copy in the region's tree. A register that legalization leaves far from its leaf is handed only to a copy of its own gate. The gate passes no inverted clock, so a tree driver above leaf gates is a buffer where an inverter would invert.

The sdlclkp_4 gate drives a clock slew of 150 ps at tt only up to about 45 fF, so a gate that drives its registers alone takes at most 10 of them within 60 um. The registers of a storage word lie in bit order along the read muxes, so the copies were many. Fifteen versions were built and judged at the clock tree stage (insertion by the stage's placement estimate at ss) and at global routing.

.. list-table::
   :header-rows: 1

   * - Version
     - Gate copies
     - clk_core leaves (ns)
     - Crowded gcells, first route and after repairs
     - Setup at ss after global routing (ns)
   * - R23 (no leaf gates)
     - 0
     - 3.942 to 4.312
     - 15, 8
     - 
   * - Copy beside each leaf of 10, bin writer to sample FIFO gated
     - 1,342
     - 4.228 to 4.599
     - 
     - 
   * - Copies hung one level above the plain leaves
     - 1,342
     - 4.094 to 4.459
     - 
     - 
   * - The same with the clock pins at the middle of the north edge
     - 1,153
     - 4.088 to 4.458
     - 
     - 
   * - The same with an inverter at each region's root
     - 1,153
     - 3.912 to 4.316
     - 
     - 
   * - Every unit but the prefetch gated, clock pins back at the north-west, root inverters kept
     - 1,556
     - 3.871 to 4.247
     - 232, 402
     - -2.926
   * - Every unit, the registers of every port held at their pins during placement
     - 2,085
     - 4.247 to 4.621
     - 30, 49
     - +0.026
   * - Only the DRAM ports' registers held, clock pins at the middle of the north edge
     - 2,137
     - 4.071 to 4.442
     - 394, 158
     - -0.118
   * - Each copy drives a full leaf through a clkbuf_16, clock pins back at the north-west
     - 781
     - 4.383 to 4.732
     - 29, 27
     - +0.108
   * - The same with the clock pins at the middle of the north edge and clkbuf_16 drivers above gates
     - 785
     - 4.298 to 4.670
     - 70, 42
     - +0.140
   * - Clock pins back at the north-west, DRAM pins 2% of the edge further east, off the foot of the table's east gap
     - 750
     - 4.545 to 4.925
     - 50, 26
     - -0.655
   * - DRAM pins back, placement density 0.65 in place of 0.75, as the global router's warning advises
     - 789
     - 4.325 to 4.664
     - 67, 63
     - -0.904
   * - Density back at 0.75, the clkbuf_16 version's placement with repeaters every 600 um on the tree's long legs in place of 1,200
     - 781
     - 4.523 to 4.894
     - 63, 60
     - +0.185
   * - Repeaters back at 1,200 um, and the prefetch, buffer and table left ungated
     - 547
     - 3.814 to 4.181
     - 775, 786
     - -1.647
   * - The same with the registers of every port held 15 um inside their pins
     - 596
     - 3.940 to 4.312
     - 737, 746
     - -5.041
   * - Every unit gated, clkbuf_16 behind the copies, the registers of every port held 15 um inside their pins
     - 803
     - 4.531 to 4.901
     - 39, 45
     - -0.252

All versions also take the controllers' clock muxes as mux2_8, which by itself cut the latest leaf before balancing from 4.484 to 4.272 ns. The sign-off extraction read 0.16 ns more than the stage's estimate on R23 (4.469 against 4.312 ns). The global route's parasitics with the slow extraction rules put the latest clk_core sink of the version before the last at 4.817 ns, against 4.567 ns on R23's global route, so none of the gated versions is likely to hold 4.5 ns at sign-off.

The 1.0 RTL with only the mux2_8 change and the root inverters, in the same flow, gave 3.970 to 4.338 ns and 1,226 crowded gcells after the repairs, and with the DRAM port registers held at their pins 3.858 to 4.228 ns and 38 crowded gcells, with setup at +0.224 ns after global routing. R23's 8 crowded gcells are therefore not a margin that a changed netlist keeps.

Causes
------

- A gate with its registers is slower than a leaf buffer with its own (about 0.5 ns against 0.25 ns at ss), and a gate with a clkbuf_16 behind it is about as slow as a tree stage and a leaf together. Where the latest branch of a region ends on gates, the domain's insertion grows by that difference, and the balancing pads every earlier branch to it. The versions with copies beside small clusters put 1,000 to 1,500 delay cells into the tree.
- The latest branch runs from the clock pin at the north-west corner to the prefetch and buffer registers in the south-east. Clock pins at the middle of the north edge shortened it by 0.06 to 0.18 ns, but moved the crowding to the south band and the west strip.
- The first leaf time that the balancing targets read up to 0.37 ns later than the same branch after the stage (4.960 against 4.591 ns in the version with clkbuf_16 behind the copies), and the cause was not traced. Delay cells are never taken out, so early branches end padded past the settled latest branch, there by 0.135 ns.
- With the gates, the global placement of the bin writer moved its FIFO and its 64 write data registers 380 to 600 um north of their pins at the south edge. Their wires then ran through the table's east gap, and 59 of the 307 nets in its crowded gcells came from ``u_bin_writer.dram_wr_dat_data``. The same move showed with the 1.0 RTL, the mux2_8 change and the root inverters (1,226 crowded gcells, FIFO registers at 604, 1,791 um on average), so the placement is near a tipping point that release 1.0 happened to miss. Holding the DRAM ports' registers at their pins during placement kept the writer in the south band in the versions where it was measured, as the architecture places it (FIFO registers at 706, 555 um on average in the ninth version, against 845, 484 in R23).
- The insertion limit binds on the gates of the far corner alone. With the prefetch, buffer and table left ungated, the clk_core leaves came to 3.814 to 4.181 ns, below R23's, but that placement put the resampler beside the table and the interpolator 700 um north of its place in R23, and left 786 crowded gcells at the table and along the south edge, where the 256 held return-data registers stand in a row. Holding every port's registers 15 um inside their pins put the interpolator back beside its pins, but 355 of the 746 crowded gcells then lay where its pins and registers meet the mouth of the table's west passage.
- With the registers held, the crowding left is in the table's west passage (the table's address and data from ``u_cfg_regs``), at both ends of its east gap and at the foot of the gap beside the held write data registers.

Power at the clock tree stage
-----------------------------

The idle-power check was run on the clock tree stage's layout of the version with every unit but the prefetch gated, with placement parasitics (``make idle-power POWER_DEF=.../cts.def``):

.. list-table::
   :header-rows: 1

   * - Standard cells (mW)
     - Sequential
     - Combinational
     - Clock
     - Total
   * - Load window, gated
     - 63.8
     - 61.1
     - 62.6
     - 187.5
   * - Idle window, gated
     - 5.2
     - 1.9
     - 9.5
     - 16.6
   * - Load window, R23's clock tree stage
     - 103.0
     - 61.5
     - 54.3
     - 218.8
   * - Idle window, R23's clock tree stage
     - 12.9
     - 1.8
     - 8.5
     - 23.2

The R23 rows come from the same check on R23's clock tree stage, with the same placement parasitics, and are within 0.3 mW of that build's routed figures (218.6 and 23.0 mW). At that stage the gates cut the load window by 31.3 mW (14%) and the idle window by 6.6 mW, and the ratio falls from 10.6% to 8.8%. The sequential power falls by 39 mW and the clock power rises by 8 mW, the gates' own clock pins and the tree's delay cells among it. The prefetch's gates were not in this version, and R24 estimates up to 46.6 mW for gating every group that pays.

The SRAMs' timing view charges the same energy for each clock edge whether the port is selected or not, so the selects save nothing by the view. The workload selects each buffer port in half of the cycles and the table's ports in none and a quarter, so gates on the macros' clock pins would cut the view's 76.8 mW in the load window by about 41 mW. That figure rests on the view alone, and the goal's cut is to come from the standard cells, so it is not counted here.

Review of the clocking change
-----------------------------

The specification's paragraph on leaf gates was reviewed against the requirements alone, by a reviewer who had no part in it. Its findings, for the next attempt:

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - State
   * - The hand-over of far registers to the nearest leaf may put a gated register on another gate or on a plain leaf
     - High
     - The stage hands a register only to a copy of its own gate; to be checked after the tree stage by a query of every copy's sinks
   * - A gate's enable loses the gate and its buffer against its registers, about two stages, and placement, which times ideal clocks, does not see it
     - Medium
     - Open: time the gate enables after the tree stage
   * - Inverting tree nodes give the gate the inverted clock one level above a leaf buffer
     - Medium
     - The stage makes such a driver a buffer; its skew is to be reported apart for gated and plain sinks
   * - The buffers' capture registers behind gates break "macros clocked level with their capture registers"
     - Medium
     - Open: leave the capture registers ungated, or time them against their macros' clock pins at ss and ff
   * - An enable from clk_cfg and rst_cfg_n alone in mid-traffic
     - Low
     - Open: list such enables for the crossing check
   * - Utilization at the floorplan falls with the smaller cells, and the specification's cell and area tables go stale
     - Low
     - Open

Not run
-------

No gated layout was routed in detail, and none of the sign-off's checks ran on one beyond design and bench. Coverage, mutants, gatesim, the rtl check, crossings, the own netlist simulations and the SRAM read-data hold were not run on the gated design.

Next
----

The next attempt first makes the placement hold its shape when the netlist changes: the west strip's units in the order that the architecture gives them, and the table's passages kept to their tracks, judged on the 1.0 RTL with the clock muxes resized, which must route within 8 crowded gcells. It then keeps the RTL gates and the DRAM port registers at their pins, leaves the units of the far corner ungated (or gated only where the tree has slack) and the SRAM capture registers level with their macros, and keeps the gate copies behind clkbuf_16 drivers. It is judged at global routing against 8 crowded gcells and 4.3 ns by the stage's estimate before a whole run.
