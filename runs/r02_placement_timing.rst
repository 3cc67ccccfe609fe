R02 placement timing and routability
====================================

These runs took the flow from synthesis to detailed placement and judged each change at placement: func mode at ss_100C_1v60 with scan flip-flops, clock gates, 5% derates and 3% setup uncertainty, ideal clocks, and wires estimated from the placement. Runs r0 to rG used one netlist (68,532 cells) with the chain limit raised to 1,250 in a scratch copy, since that netlist needed 17 chains at 1,200. Run mk is ``make place`` with the committed settings on the reworked RTL (62,804 cells, 15,048 core flip-flops, 16 chains at 1,200). Each run took about 3 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Die over capacity
   * - r0
     - flow as first written
     - -1.258
     - -90.17
     - 0.266
     - 27%
   * - r1
     - setup repair after repair_design
     - +0.045
     - 0
     - 0.265
     - 27%
   * - r3
     - partial blockages over the macro channels during global placement
     - +0.267
     - 0
     - 0.259
     - 13%
   * - r4
     - table macro level with buffer row 2 (rejected)
     - -0.013
     - -0.01
     - 0.171
     - 18%
   * - r6
     - channel blockages at 50% (rejected)
     - -1.788
     - -4.63
     - 0.211
     - 14%
   * - r7
     - blockages at 20% and over the north band, second repair after legalizing
     - +0.427
     - 0
     - 0.181
     - 9%
   * - r8
     - write stream pins at the west end of the south edge
     - +0.456
     - 0
     - 0.264
     - 10%
   * - rG
     - estimates by the max extraction rules that sign-off uses at ss
     - +0.146
     - 0
     - 0.268
     - 11%
   * - mk
     - committed settings, reworked RTL
     - +0.255
     - 0
     - 0.270
     - 12%

The share of the die over capacity is the router's routability check on the placement.

Cause and fix
-------------

In r0 the flow repaired only slew, load and fanout, and the 74 failing endpoints were almost all first-stage registers of the weighting multipliers, started by the buffer's alignment registers::

    u_weighting.g_channel[1].g_revolution[3].u_product.partial[3][18] from u_rev_buffer.al_missing[2]
      slack -1.259 ns: logic 5.65 ns in 20 gates, 9 buffers 1.82 ns, wire 1.67 ns, 1.39 mm apart

A setup repair on the placement and a second one after legalizing closed them. The placer had also filled the channels between the buffer macros with the weighting multipliers and weight registers (1,660 of 2,260 weighting registers), which took the channels' tracks. Partial blockages over the channels during global placement moved that logic into the west strip. Moving the table macro elsewhere in the west strip made routability worse (r4, r12).

With the max extraction rules, r8 read -0.572 ns where the platform's layer values gave +0.456 ns, so every later repair aims at the reading that sign-off will make.

Global route of mk
------------------

A global route of mk on met1 to met4 (adjustments 0.45, 0.35, 0.1, 0.1) ended with 42,582 overflowed tracks, 10% of the die over 100%, and the tightest gcell at 508% near (676, 1394) um. Binned in 200 um tiles, almost all of the overflow lies over the table macro in the north-west and in the band above it, and the rest in the south band under slot columns 2 and 3. The table sits between the north pins, with the threshold, event and register logic under them, and the rest of the west strip, so every wire between them crosses the macro or its 20 um side gaps. Detailed routing was not started. The floorplan is reworked next (record R03).

Paths near the limit
--------------------

These meet at placement but have less slack than the clock tree's derates and skew will take:

- ``u_rev_buffer.al_missing`` to the first stage of every weighting multiplier: +0.28 ns, with 7 to 9 buffers over 1.1 to 1.8 mm, since one select register serves all sixteen multipliers;
- ``u_prefetch.stage_head`` to the buffer macros' ``din0``: +0.26 ns, with 15 buffers over 0.9 mm;
- ``u_resampler.window_data`` to the interpolation sums: +0.34 to +0.5 ns, logic depth alone;
- ``dram_rd_ret_data`` to the return register: +0.37 ns, with the register 1.5 mm from its pins.
