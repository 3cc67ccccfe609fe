R15 make signoff with planted faults and the new bench checks
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 0367f49, on the layout of R13. Since R13 the RTL disables two functional assertions in test mode (the synthesized netlist is unchanged, so no layout stage ran again), the bench checks the port-level latency and the AXI response hold, the configuration plants ten faults in copies of the project, and ``make signoff`` also runs the timed capture pulses and takes the typical SPEF for idle power.

Verdict: ``SIGNOFF PASS``, 30 checks passed, frozen, rebuilt, levels and record not applicable. Every own check passes. The run took 80 minutes, 61 of them in the sign-off command and 18 in the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - Mutants caught
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20 (survivors 16, 94, 96)
   * - Coverage
     - 99.3% lines, 98.3% branches
     - same
   * - faults
     - none listed
     - 9 of 9 caught (the idle-power fault runs only at a release)
   * - Timed capture pulses
     - not run
     - pass at tt, ss and ff
   * - Idle power ratio
     - 10.6% (placement estimates)
     - 10.5% (23.053 of 218.928 mW, typical SPEF)

Timing, power, drop and layout figures equal those of R13, and ``--record`` left runs/signoff.csv unchanged.

From the sign-off log::

    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 3196 s
    PASS  faults       9 of 9 items passed, 406 s
    SIGNOFF PASS positano_avg: 30 passed; not applicable: frozen, rebuilt, levels, record

Current density of the grid
---------------------------

The sign-off command leaves current density unjudged. ``scripts/grid_current.py`` reads this run's static currents (``ir/VDD.current.csv``, ``ir/VSS.current.csv``), matches each segment to its special wire, SRAM supply pin or via in the DEF, and holds it to the technology LEF's DC limits. On this layout it fails::

    grid_current: via4  worst  2.019 of limit on VDD: 5.028 mA over 1 cuts = 5.028 mA per cut (limit 2.49), ... 11 rows over
    grid_current: FAIL 11 of 340765 rows over the DC limit

All 11 are single-cut via4s where an SRAM's outer met4 supply pin crosses a 1.6 um met5 strap next to an edge feed: the table macro's west pins and the east pins of the slot-3 column. Every other wire and via layer is below 0.6 of its limit. The check was seen to fail on each of three damaged inputs (one current scaled 100 times, a narrowed met4 strap in the DEF, a segment moved off the grid) and to stop when a file is missing. R16 widens the met5 straps.
