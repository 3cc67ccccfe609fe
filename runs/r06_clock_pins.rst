R06 clock pins at the middle of the north edge
==============================================

This run asked whether the 4.5 ns insertion limit can be met by moving clk_core, clk_cfg and their resets from the north-west part of the north edge (0.01 to 0.24) to its middle (0.48 to 0.51), with scan_clk beside them. Both runs used the netlist of R05 f, 2 threads each, the committed floorplan otherwise, and flow/cts.tcl. The pin placer also reshuffled pins within their regions, so 639 of 704 pins moved, and part of the difference comes from that.

Insertion / skew in func mode (ns), from scripts/clock_report.tcl:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core, committed / moved
     - clk_cfg, committed / moved
     - clk_smp, committed / moved
   * - ss
     - 6.779 / 0.445, 6.286 / 0.486
     - 6.695 / 0.299, 6.238 / 0.174
     - 3.195 / 0.281, 3.516 / 0.356
   * - ff
     - 2.684 / 0.332, 2.497 / 0.324
     - 2.511 / 0.119, 2.407 / 0.108
     - 1.182 / 0.109, 1.392 / 0.207
   * - tt
     - 3.870 / 0.372, 3.595 / 0.377
     - 3.726 / 0.173, 3.520 / 0.125
     - 1.744 / 0.152, 2.000 / 0.249

The move saves about 0.5 ns at ss and does not reach the limit, so it was not committed. The latest sink, ``u_prefetch.stage_data[2][375]``, is 2.4 ns from the pin to the prefetch root gate and then 3.8 ns through 10 clkbuf_16 whose median-split tree runs south to y = 517 um, north to y = 1651 um and back to y = 998 um. The latest leaf is also about 1 ns later than the 90th percentile before balancing, and the delay cells pad every other leaf up to it. Both point at the tree construction in flow/cts.tcl and at the prefetch spreading over the whole south band, not at the pin.

Setup after the tree was +0.003 ns (committed) and +0.001 ns (moved) at ss. Hold after the tree failed in both: the stage's hold repair stopped with 1,990 and 1,646 failing endpoints, and a separate func-mode query read -0.665 ns and -0.455 ns at ss, worst on the input port paths ``axi_wdata`` to ``u_cfg_regs.w_data`` and ``dram_rd_ret_data`` to ``u_prefetch.ret_data_in``. This is worse than C3 in R03 (+0.35 ns) and is not explained yet. Shift and capture modes, global routing and other seeds were not run.
