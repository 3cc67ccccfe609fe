R13 make signoff passes
=======================

``make signoff SIGNOFF_FLAGS=--record`` at commit 10fd504, whose layout is that of R12 (antenna cells legalized with the padding, commit d1e2cbd). The build reused every layout stage and merged the GDS again. The whole run took 74 minutes: 56 for the sign-off command, which ends with drc, and 17 for the project's own checks.

Verdict: ``SIGNOFF PASS``, 29 checks passed, frozen, rebuilt, levels, faults and record not applicable. Every own check passes. This is the first run in which the design is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R13
   * - Setup slack at ss (func, capture / shift)
     - +0.105 / +3.064 ns
     - +0.093 / +3.109 ns
   * - Hold slack at ff
     - +0.082 ns
     - +0.083 ns
   * - Largest mean clock arrival, port skew, clock-pin slew at tt
     - 4.137 ns, 0.390 ns, 126 ps
     - 4.138 ns, 0.400 ns, 127 ps
   * - Power at tt, of it macros and clock
     - 306.6, 142.7, 44.3 mW
     - 306.6, 142.7, 44.3 mW
   * - Static IR drop
     - 1.01% (18.2 mV)
     - 1.01% (18.2 mV)
   * - Wire, vias, router violations
     - 5.04 m, 755,170, 0
     - 5.04 m, 755,097, 0
   * - Placed cells, cell area
     - 79,591, 1,048,055 um2
     - 79,577, 1,048,025 um2
   * - drc
     - 1 npc.2
     - clean
   * - Coverage, mutants
     - 99.3% lines, 98.3% branches; 28 of 30, 17 of 20
     - same
   * - Clock report: worst insertion, worst skew (clk_core, func and capture, ss)
     - 4.278, 0.515 ns
     - 4.283, 0.542 ns
   * - Idle power ratio
     - 10.5%
     - 10.6% (23.2 of 219.9 mW)
   * - SRAM read-data hold, worst
     - +0.258 ns
     - +0.258 ns
   * - Scan shift, four-state reset, capture pulses
     - pass
     - pass (16 chains, longest 1,152; 10 outputs known; 50 sequences, two pulses each, none in shift)

From the sign-off log::

    PASS  slack        66 of 66 items passed, 459 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1395 s
            note: survivor 96 (control): rtl/threshold.sv:127: u_threshold.dec_valid stuck at 1
    PASS  lvs          10 of 10 items passed, 2214 s
    PASS  drc          3 of 3 items passed, 3380 s
    SIGNOFF PASS positano_avg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock skew of clk_core at ss grew from 0.515 to 0.542 ns with the antenna cells' new places, against the limit of 0.6 ns. The idle-power figure still uses placement estimates of the routed wires. Five mutants survive (9, 16, 94, 96, 100), as in R10 and R11, and the README lists them.

runs/signoff.csv holds the figures of this run (``--record``).
