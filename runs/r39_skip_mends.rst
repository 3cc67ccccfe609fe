R39 skipped-line mends and their layout
=======================================

Release 1.4's interpolator let an edge pass only while no skipped edge was in any of its three edge stages. At G = 1 a line comes every two or three core cycles and a skipped edge takes about four cycles to reach the skip count, so when the count reached zero one was nearly always still in a stage, and every later edge was skipped too. Directed test skip-drain (G = 1, 84% of full rate, a 767-sample pause) showed it on release 1.4::

    averager_tb: ... the last filler bin is 20213 bins after the long line, beyond the bound of 2793

The same release kept the mark of one skipped index edge only. In skip-index-marks (G = 2, a line every 12.5 samples, a 65,000-sample stop) the index edges of revolutions 1 and 2 are both skipped. Revolution 2's first bin loaded nothing, and revolution 1's first bin, decided after revolution 2's index edge had been copied, loaded revolution 2's copy, so the baseline that revolution 1 left differed::

    averager_tb: ... revolution 2 has 0 records for its 2249 interpolated bins, each of which exceeds every threshold

Fix
---

Commit f03cd6f ends skipping at the first edge that leaves the pin queue while the skip count is empty. The line of that edge waits behind the skipped edges still in the stages, as a lead of up to three skipped lines kept with its queue entry. A queue of marks keeps each skipped index edge's place among the skipped lines, its G and its run start. The register file holds the older settings copy for a revolution whose first bin is decided after the next index edge has been copied. Such a revolution is entirely skipped, so the held copy leaves out the weights of the current bin.

The first layout build had 32 marks and stopped at the scan stitch::

    scan_stitch: 15797 scan flops on clk_core rise need at least 14 chains
    scan_stitch: 17 chains are needed for 18208 flops at 1200 a chain, over 16

With 14 clk_core chains, two clk_smp chains and one clk_cfg chain, clk_core has room for 15,600 flip-flops. The mark queue was cut to 16 entries (about 32,800 skipped lines with an index edge every 2,048 lines), and the held copy (276 flip-flops) fits the clk_cfg chain at 1,161 of 1,200.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` at f03cd6f on the layout that ``make gds`` built at placement seed 3: SIGNOFF PASS with 31 checks, faults 12 of 12, and every own check passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - R37 and R38 (release 1.4)
     - R39
   * - Cells after synthesis
     - 61,660
     - 62,752
   * - Scan flip-flops, longest chain
     - 17,486, 1,160
     - 18,149, 1,190
   * - Crowded gcells after global routing (limit 8)
     - 1
     - 8
   * - Setup at ss
     - +0.129 ns
     - +0.316 ns (resampler, ``u_square.product[4]`` to a curve term)
   * - Hold at ff
     - +0.089 ns
     - +0.042 ns (shift, ``enc_index`` to ``pin_index``)
   * - clk_core insertion and skew at ss
     - 4.488, 0.574 ns
     - 4.401, 0.536 ns
   * - Clock slew at tt
     - 148.3 ps
     - 145.6 ps
   * - ``power_mw``, idle ratio
     - 253.4 mW, 9.8%
     - 257.4 mW, 10.0% (16.24 of 162.41 mW)
   * - IR drop, grid current
     - 0.48%, 0.550
     - 0.49%, 0.554
   * - Coverage of lines and branches
     - 98.1%, 96.4%
     - 97.2%, 95.0%
   * - Mutants
     - 28 of 30, 16 of 20
     - 26 of 30, 14 of 20

The new layout routed at its first build with 8 crowded gcells, at the limit. Seeds 1 and 2 were not tried on this RTL.

Three mutants in the new logic survive the locked bench. Mutant 101 (``~stopping`` inverted where a skipped line reaches the count) is release 1.4's mutant 100 under a new number, and long-line and skip-drain fail on it. The directed tests also catch mutant 15 (``rev_loaded`` inverted), which fails skip-index-marks. Mutants 93 (bit 1 of entry 3's lead stuck at 0) and 108 (every entry's lead taken down with the head's) pass every directed test, and also variants of skip-drain at G = 1 to 3 and 95 and 97% of full rate, run by hand. Both need a queued line with a lead of two or more, or two queued lines with leads, which no test was seen to make.

Not checked here: the drain at G = 0, where a line has one bin and no pause spreads it, and the case of three or more revolutions of skipped index edges, where the revolutions between the oldest and the newest use the newest copy.
