R17 make signoff with the grid current check
============================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 8846d97, on the layout of R13 and R15, restored after R16. The run adds the grid current-density check to the own checks, and reports a failing own check that ``signoff/pending`` lists as open.

Verdict: ``SIGNOFF PASS``, 30 checks passed, frozen, rebuilt, levels and record not applicable. The own checks pass, except ``grid-current``, which is open and listed. The run took 70 minutes, 60 of them in the sign-off command. Every figure equals R15's, and ``--record`` left runs/signoff.csv unchanged.

From the logs::

    PASS  drc          3 of 3 items passed, 3054 s
    PASS  faults       9 of 9 items passed, 388 s
    SIGNOFF PASS positano_avg: 30 passed; not applicable: frozen, rebuilt, levels, record
    clock-report: pass: 45 rows within the limits
    capture-pulses-timed: fast PASS
    idle_power: idle 23.053 mW, sustained 218.928 mW, ratio 10.5%, limit 12%: pass
    sram-read-hold: worst margin 0.258 ns (func at typical) over 9 sessions: pass
    signoff: grid-current OPEN, listed in signoff/pending
    grid_current: over VDD via4 2.019 of limit: 5.028 mA over 1 cuts, met4 (10.6900, 304.6400) to met5 (6.0600, 304.6400)
    grid_current: FAIL 11 of 340765 rows over the DC limit
