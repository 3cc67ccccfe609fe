R16 met5 straps widened to 4.8 um (not kept)
=============================================

R15 showed 11 single-cut via4s over the technology LEF's DC limit of 2.49 mA per cut. Each lies where an SRAM's outer met4 supply pin (1.74 um) crosses a 1.6 um met5 strap next to an edge feed, and a 1.6 um strap has room for one 0.8 um cut with its enclosure. A 4.8 um met5 strap gives three cuts at every such crossing, so the core grid's met5 stripes were widened to 4.8 um at the same 27.2 um pitch (commit 29fdca5). The supply entry points are unchanged. The layout was rebuilt from the grid stage on 8 threads in about 12 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (1.6 um met5)
     - R16 (4.8 um met5)
   * - Grid current, worst ratio to the DC limit
     - 2.019 (via4, 1 cut, 5.03 mA), 11 rows over
     - 0.738 (via4, 3 cuts, 5.51 mA), 0 rows over
   * - Static IR drop
     - 1.01% (18.2 mV)
     - 0.43% (7.7 mV)
   * - Crowded gcells after global routing
     - 85
     - 83
   * - Setup at ss, sign-off (flow's ECO stage)
     - +0.093 ns (+0.094)
     - +0.050 ns (+0.121)
   * - Hold at ff, sign-off
     - +0.083 ns
     - +0.082 ns
   * - Largest mean clock arrival, port skew
     - 4.138 ns, 0.400 ns
     - 4.377 ns, 0.447 ns
   * - Placed cells
     - 79,577
     - 79,033

The current check on the sign-off run's static currents (``--only ir,grid,routing,antenna``, all four passing) ended::

    grid_current: via4  worst  0.738 of limit on VDD: 5.514 mA over 3 cuts = 1.838 mA per cut (limit 2.49), met4 (10.6900, 304.6400) to met5 (7.4600, 304.6400), 0 rows over
    grid_current: pass: 340160 rows within the DC limits, worst 0.738

A whole ``make signoff`` on this layout then failed three checks::

    FAIL  electrical   25 of 28 items passed, 380 s
            fail slew/func/ss_100C_1v60: 4 pins over; worst u_prefetch.ret_data_in[250]$_DFF_P_/D 1.044 ns (at most 1), rebuffer19015/X 1.044 ns (at most 1)
    FAIL  drc          3 of 4 items passed, 2675 s
            fail rule/ct.1_b: 20 of 'ct.1_b : maximum length of mcon : 0.17um' at (513.25, 1217.12) in positano_avg, (513.25, 1216.94) in positano_avg, (373.41, 1532.46) in positano_avg and 17 more
    ERROR faults       8 of 9 items passed, 324 s
            error delayed_clock_branch: the command fails without the fault
    SIGNOFF FAIL positano_avg (not signed off): 27 passed; failed: drc, electrical, faults

The faults error is the clock report itself: on this layout ``scripts/clock_report.tcl`` stops at a clock net whose driver has neither a CLK nor an A pin, which the R15 layout did not have. The ct.1_b markers are mcon shapes longer than one cut, which the R15 layout did not have either; neither cause has been traced yet, nor has the slew miss on the rebuffered prefetch return-data net been repaired. The change was therefore reverted, the grid stays as signed off in R15, and the via4 current density stands in signoff/pending with its figure.
