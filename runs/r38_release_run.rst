R38 release run at 8aea90c (release 1.4)
========================================

The release run was made in a fresh clone of the project, as ``make signoff SIGNOFF_FLAGS=--release``. The clone's build folder started empty: ``make gds`` built the synthesis and the layout in it at commit 7a398b2, beside the record of the figures R37, and the clone was then moved on to 8aea90c, which changes none of the build's inputs and adds ``runs/signoff.csv`` as R37 wrote it, so ``make signoff`` rebuilt nothing. The finished DEF has the same checksum as R37's build in the main checkout.

``make signoff SIGNOFF_FLAGS=--release`` ran from 21:04 UTC and gave ``SIGNOFF PASS`` with 32 checks passing, the lock check among them, so release 1.4 is made::

    PASS  slack        66 of 66 items passed, 407 s
    PASS  frozen       3 of 3 items passed, 607 s
    PASS  clocks       27 of 27 items passed, 1049 s
    PASS  power        6 of 6 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 2846 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 988 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS positano_avg: 32 passed; not applicable: rebuilt, levels

``make signoff`` then ran every own check on the build, and each passed: pin-edges (704 pins), spare-cells (100 groups, farthest cell 145.8 um), clock-report (45 rows within the limits), scan-shift (16 chains, 17,486 flip-flops), four-state, capture-pulses, capture-pulses-timed at tt, ss and ff, idle-power (9.8%), sram-read-hold (+0.073 ns) and grid-current (worst 0.550 of the limit). ``signoff/pending`` and ``tb/pending`` are empty. ``make integration-tables INTEGRATION_RUN=R38`` and ``make spare-map`` then wrote the integration guide's tables and the spare map from this build, and ``make handoff`` wrote the hand-off views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R33, 143864e)
     - Release 1.4 (R38, 8aea90c)
   * - Sign-off verdict
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF PASS with ``--release``, 32 checks, lock among them
   * - Worst setup slack at ss
     - +0.046 ns, ``dram_wr_dat_ready`` to ``u_bin_writer.fifo_rp[1]``
     - +0.129 ns, ``dram_wr_dat_ready`` to ``u_bin_writer.fifo_rp[3]``
   * - Worst hold slack at ff
     - +0.086 ns
     - +0.089 ns
   * - ``power_mw`` at tt with the workload's activity
     - 255.0 mW
     - 253.4 mW (goal 280 mW)
   * - Idle-power ratio (own check)
     - 9.7% (15.47 of 159.97 mW)
     - 9.8% (15.72 of 160.48 mW)
   * - clk_core insertion and skew at ss (``make clock-report``, sign-off SPEF)
     - 4.439 ns, 0.587 ns
     - 4.488 ns, 0.574 ns
   * - Clock slew at tt
     - 139 ps
     - 148.3 ps
   * - Static IR drop on VDD
     - 0.46%
     - 0.48%
   * - Coverage, mutants
     - 99.3% and 98.0%; 29 of 30 and 15 of 20
     - 98.1% and 96.4%; 28 of 30 and 16 of 20
   * - Crowded gcells after global routing, seeds 1, 2 and 3
     - 4, 3 and 5
     - 259, 12 and 1

Insertion is 12 ps and clock slew 1.7 ps under their limits, so a later change to the layout can cross them. Routing at three draws is missed (runs record R34).
