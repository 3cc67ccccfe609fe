R33 release run at 143864e (release 1.3)
========================================

The release run was made in a fresh clone of the project, as ``make signoff SIGNOFF_FLAGS=--release``. The clone's build folder started empty: ``make gds`` built the synthesis and the layout in it at commit 28d7905, from 18:30 to 18:40 UTC, beside the record run R32, and the clone was then moved on to 143864e, which changes none of the build's inputs and adds ``runs/signoff.csv`` as R32 wrote it, so ``make signoff`` rebuilt nothing. The finished DEF has the same checksum as R32's build, and the ECO's DEF the same as that of a CI rehearsal built from empty in another clone.

``make signoff SIGNOFF_FLAGS=--release`` ran from 19:41 UTC and gave ``SIGNOFF PASS`` with 31 checks passing, so release 1.3 is made. The lock check was not applicable, because the clone stands where the locked files are not found; it passed in the record run R32 in the main checkout, and ``signoff run --only lock`` passed 3 of 3 items in a clone of 143864e beside the locked files::

    PASS  slack        66 of 66 items passed, 489 s
    PASS  frozen       3 of 3 items passed, 629 s
    PASS  clocks       27 of 27 items passed, 1133 s
    PASS  power        6 of 6 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 2854 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1052 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS positano_avg: 31 passed; not applicable: lock, rebuilt, levels

``make signoff`` ended with 0 at 21:04 UTC, with every own check passing.

The release bars leave nothing open: ``signoff/pending`` and ``tb/pending`` are empty. The goals check gives ``power_mw`` 254.95 against at most 280. The faults check planted all 13 faults, the spare-cell fault, the capture-leaf fault and the idle-power fault of a release among them, and each failed its check. The record check found every figure within its bound of ``runs/signoff.csv`` as R32 wrote it. The frozen check found release 1.2's pins, their order and the outline unchanged.

Figures
-------

Every figure equals R32's, since the layout is the same; R32 says why each one moved against release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R30, e9c55c5)
     - Release 1.3 (R33, 143864e)
   * - Sign-off verdict
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF PASS with ``--release``, 31 checks, frozen among them
   * - Pins and outline
     - 
     - release 1.2's, held by the frozen check
   * - ``power_mw`` at tt with the workload's activity
     - 256.2 mW
     - 255.0 mW (goal 280 mW), spares counted
   * - Standard cells in it (sequential, combinational, clock)
     - 113.4 mW (40.3, 33.0, 40.1)
     - 112.2 mW (40.3, 32.0, 39.9)
   * - Idle-power ratio (own check)
     - 9.5% (15.38 of 162.60 mW)
     - 9.7% (15.47 of 159.97 mW)
   * - Worst setup slack at ss
     - +0.393 ns, ``dram_wr_dat_ready`` to the writer's data registers
     - +0.046 ns, ``dram_wr_dat_ready`` to ``u_bin_writer.fifo_rp[1]``
   * - Worst hold slack at ff
     - +0.083 ns
     - +0.086 ns (func, capture, shift)
   * - clk_core insertion and skew at ss (``make clock-report``, sign-off SPEF)
     - 4.401 ns, 0.556 ns
     - 4.439 ns, 0.587 ns
   * - Clock slew at tt
     - 139 ps
     - 139 ps
   * - Crowded gcells after global routing, at seeds 1, 2 and 3
     - 195, 181 and 5 (seed 3 committed)
     - 4, 3 and 5 (seed 1 committed)
   * - Router, antenna and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop on VDD, VSS
     - 0.49%, 0.45%
     - 0.46% (8.34 mV), 0.43% (7.81 mV)
   * - Grid current, worst ratio to the DC limit
     - 0.557
     - 0.550
   * - SRAM read-data hold
     - +0.076 ns
     - +0.137 ns
   * - Spare cells
     - none
     - 100 groups, 1,600 cells, farthest cell of the function 147.0 um from a group
   * - Cells after synthesis; placed
     - 60,913; 81,321
     - 60,913; 82,854
   * - Standard-cell area
     - 1,002,648 um2
     - 1,001,394 um2
   * - Capture leaves watched, timed (ungated, one gate, two gates, per controller)
     - 2, 1, 0
     - 2, 1, 2
   * - Coverage, lines and branches
     - 99.3%, 98.0%
     - 99.3%, 98.0%
   * - Mutants caught
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - Planted faults caught
     - 11 of 11
     - 13 of 13

Every own check of ``make signoff`` passed on this build: the pin edges (704 pins), the spare cells (100 groups), the clock report (45 rows within the limits), scan shift (16 chains, 17,386 flip-flops), the four-state run, the capture pulses without delays at both controllers and with the routed delays at tt, ss and ff at 10 leaf clock pins, idle power, SRAM read-data hold (+0.137 ns) and grid current (0.550). The worst paths of each group equal R32's.

Hand-off and integration
------------------------

``make handoff`` on this build wrote the 19 views and read each back, in 178 s::

    check_handoff: PASS, 19 views

The integration guide's pin and clock tables come from this build (``make integration-tables INTEGRATION_RUN=R33``); the pin tables are unchanged from release 1.2's, as the frozen check found, and the clock table moves with the tree. The spare map (``runs/spare_map.png``, ``make spare-map``) and the layout picture (``runs/routed_layout.png``) are this build's.

A rehearsal of ``.ci/run`` in a fresh clone of 143864e, with an empty HOME and beside this run, passed 10 checks and failed none in 1,863 s: the function checks, the directed tests, the flow through the timing ECO, routed slack, pin edges, spare cells, ``signoff run --early``, the floorplan check and the two-step equivalence proof. Its ECO DEF has the same checksum as this build's, so ``make early``, ``make check-floorplan`` and ``make equivalence`` were not run again on this build.

What was not run
----------------

DRC inside the SRAMs and the density rules were not checked, and LVS took the SRAMs as black boxes. The SRAMs' timing and power come from their typical view at every corner, so the figures through them are estimates. Clock insertion at placement seeds 2 and 3 misses the 4.5 ns limit at the tree stage (R31), and no sign-off was run at those seeds.
