R40 settings copy rows and their layout
=======================================

Release 1.5 kept one settings copy in the register file and held one older copy only while a skipped index edge waited. Two cases decided a revolution with a later revolution's settings:

- An index line that waits in the line queue behind a long line, while the next index edge is skipped and copied. In directed test settings-index-line (G = 1, a line every 8 samples, a 36,700-sample stop before line 2,046 of revolution 3) release 1.5 gave::

      revolution 4, bin 10 (filler bin, priors missing 001): record 105a5bc88020000a: hit 1, ... sum 05a5b
      from the weights of revolution 5; revolution 4's settings give no hit
      averager_tb: FAIL with 1706 errors

- Three or more skipped index edges waiting at once. The held copy went to the oldest, and the middle revolutions took the newest. In settings-waiting-marks (G = 2, a line every 8 samples, a 65,000-sample stop before line 900)::

      revolution 5, bin 67 (filler bin, priors missing 011): record 204337d900280043 ... sum 04337
      from the weights of revolution 6; revolution 5's settings give no hit
      averager_tb: FAIL with 2909 errors

Variants at G = 2 (settings-index-line-grid2) and G = 1 (settings-waiting-marks-grid1) failed with 1,453 and 2,061 errors.

Fix
---

Commit 42083d9 gives the register file 17 copy rows, one for each revolution that is copied and whose first bin has not left the generator: the 16 waiting skipped index edges and one index line waiting in the line queue or one revolution whose first bin is on its way. The interpolator writes each copy into the next row and points the weighting and threshold loads at a revolution's own row when its first bin leaves the generator. The four tests above pass, and so do the 27 earlier directed tests and the locked bench (18 of 18).

The rows hold 5,780 flip-flops. Without release 1.5's copy and held registers the clk_cfg chain holds 545 flip-flops and has room for 655 more, and clk_core for about 140, so the rows stay off the scan chains (``scan_excluded`` in ``flow/settings.tcl``). Synthesis went from 62,765 to 72,013 cells and from 18,164 to 23,344 registers, and the standard-cell area from 726,000 to 860,500 um2.

Layout
------

The rows went into the west strip beside the register file, which took 913,000 um2 of cells against 801,000 on release 1.5's placement. At the old density of 0.75 the strip overflowed. The writer's FIFO and burst registers went east along the south band, and global routing left 8,633 crowded gcells, up to 388% near the core's south-east corner.

The trials below were read at global routing. Insertion is clk_core's latest leaf at the tree stage at ss, and crowding is the count after the repairs (limit 8). Each trial keeps the change above it unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - Seed 1
     - Seed 2
     - Seed 3
   * - Density 0.75 (release 1.5)
     - not run
     - not run
     - 8,633 crowded
   * - Density 0.80
     - not run
     - not run
     - 1,468, 4.791 ns
   * - Density 0.85
     - 173, 4.824 ns
     - 79, 4.456 ns
     - 66, 4.526 ns
   * - The south band under slots 2 and 3 at 75%
     - 12, 4.762 ns
     - 58, 4.748 ns
     - 4, 4.927 ns
   * - Only under slot 3 (instead of the row above)
     - 41, 5.066 ns
     - 115, 4.648 ns
     - 673, 4.885 ns
   * - Tree load limit 0.25 pF (instead of 0.35)
     - not run
     - not run
     - 7, 5.024 ns
   * - Density 0.90
     - 13, 4.832 ns
     - 21, 5.074 ns
     - tree stage stopped: scan_en fanout 66, over 64
   * - At most 8 leaf gates in a tree cluster
     - 19, 4.671 ns
     - 61, 4.552 ns
     - 4, 4.897 ns
   * - The band under the table at 75% instead of 20%
     - 2, 4.738 ns
     - 2, 4.669 ns
     - 740, 4.745 ns
   * - Tree load limit 0.45 pF (0.55 at seed 1 alone)
     - 1, 4.931 ns (0.55: 1, 4.677 ns)
     - 14, 4.919 ns
     - not run
   * - Density 0.80 with both bands
     - 13, 4.515 ns
     - 8, 4.576 ns
     - 44, 4.678 ns
   * - Room beside the clk_core pin, 80 x 160 um at 30%
     - 0, 4.519 ns
     - 4, 4.710 ns
     - 20, 4.483 ns

Causes read on the way:

- The south band under slots 2 and 3 crowded where the prefetch's return data meets its staging registers and where the write data climbs the column gaps. At density 0.85 the band filled at that density too. Holding it to 75% cleared seed 3.
- The latest leaf was then a cluster of the writer's FIFO and burst registers under slot 1, more than 1,000 um from the clock root. One buf_16 drove 39 leaf gate copies (0.341 pF) with a slew of 0.52 ns at ss, and the gates behind it took 0.46 ns. A tree cluster now holds at most 8 leaf gates, because its gates hang on its parent with those of its sibling (``cts_leaf_gates``).
- The FIFO had moved there because the strip was full. Opening the band under the table to the strip's units brought it back beside the write-data pins, as on release 1.5's layout.
- Before the root gates, the path from the clk_core pin through the controller took 1.89 ns against 1.76 ns on release 1.5's layout. The port buffer and the controller's gate drove 44 and 22 fF against 32 and 8 fF, because the controller's cells legalized apart among dense logic. The room beside the pin keeps them together.
- The tree load limit moved the latest leaf both ways at different seeds, so it stays at 0.35 pF.

The committed placement seed is 1, the only draw of the last row that meets both the crowding limit and comes within 0.02 ns of the insertion limit at the tree stage.
