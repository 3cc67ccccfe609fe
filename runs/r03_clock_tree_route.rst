R03 clock tree and global route
===============================

These runs took a placed database of the RTL at commit 0b671a8 (placed WNS -3.363 ns before placement repair was added) through the clock tree and global routing on 4 threads. Timing is at placement or global-route estimates, with the SRAMs on their typical view and the 10% derate. Clock figures are midway between early and late arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS slow / fast (ns)
     - TNS slow (ns)
     - Hold slow / fast (ns)
     - Overflow
   * - C1
     - tree by the tool's builder (stopped)
     - -5.86 before repair
     - -6776
     - -8.35 during repair
     -
   * - C2
     - own tree, constraints read again with stale port references
     - -3.66 / +1.11
     - -595
     - +0.37 / +0.04
     -
   * - G1
     - global route of C2
     - -9.72 / -0.93
     - -7458
     - -1.08 / -0.52
     - 106,741 (21% of the die)
   * - C3
     - own tree, references taken afresh
     - -0.14 / +2.68
     - -0.89
     - +0.35 / +0.045
     -
   * - G2
     - global route of C3
     - -2.21 / +2.43
     - -738
     - -0.22 / -0.25
     - 101,992 (20% of the die)

The tool's builder balanced the controller's own registers to the leaves with a chain of 32 buffers beside the pin and reached 7.4 ns of insertion (CTS-0901, latency 7113 to 7370 ps for clk_core), so the stage builds the tree itself: controllers beside their pins, root gates and their enable registers in the middle of their units, a trunk to the middle of the domain, leaf trees per region, and delay cells that balance regions and clk_cfg against clk_core.

In C2 the port references cached by the constraints survived the second read after the tree, so hold repair saw every input 2 ns early at the fast corner and padded port paths with about 12 ns of delay cells (``dram_wr_req_ready`` to ``u_bin_writer.req_ptr[0]``). The constraints now take the references afresh at every read (commit 1bd5787), and C3 is the clean run, with 2,165 hold buffers instead of 6,178.

Clock tree of C3
----------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core insertion / skew (ns)
     - clk_smp
     - clk_cfg
   * - func, slow
     - 6.084 / 0.451
     - 3.146 / 0.250
     - 6.047 / 0.254
   * - func, fast
     - 2.426 / 0.292
     - 1.204 / 0.138
     - 2.319 / 0.135
   * - func, typical
     - 3.483 / 0.329
     - 1.754 / 0.172
     - 3.389 / 0.157
   * - shift, slow (scan_clk)
     - 7.638 / 0.451
     - 4.771 / 0.250
     - 8.042 / 0.254

Skew is within 0.6 ns in every domain, macro clock pins counted, and clk_cfg is balanced to clk_core. Insertion misses 4.5 ns at the slow corner. The clk_core pin sits in the north-west corner, about 4.7 mm of wire from the south-east sinks, and the prefetch, buffer and weighting units each spread over most of the die, so the latest leaf needs about 17 stages of 0.35 ns. Moving clk_core and clk_cfg to the middle of the north edge, with scan_clk beside them, is estimated to save 0.6 ns and 1.6 ns. Neither is run yet.

The global route overflows as the placement already did (R02), with the hottest gcell at the east edge of the table macro. Detailed routing, finish and GDS were not run on a routed design.
