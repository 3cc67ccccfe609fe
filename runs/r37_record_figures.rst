R37 record of release 1.4's figures
===================================

At commit 7a398b2, whose timing ECO delays early clk_core leaf nets with clkbuf_16 (runs record R36), ``make gds`` rebuilt the layout with the same finished DEF as the release clone built beside it, and ``signoff run signoff/positano_avg.toml --record --only bench,size,placement,routing,parasitics,power,slack,exceptions,goals`` renewed the figures of ``runs/signoff.csv``. Each of those nine checks passed::

    PASS  slack        66 of 66 items passed, 505 s
    PASS  power        6 of 6 items passed, 880 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=1.0157e+06 wire_length_um=4.7874e+06 power_mw=253.38 period_ns=9.4117 setup_slack_ns=0.12867 hold_slack_ns=0.089059 ...

The other checks were not run here, to leave the whole run to the release run. Their last results on this layout are the trial of R36 (clocks 27 of 27 and ``make clock-report`` with 0.574 ns of skew) and, on the layout with clkbuf_4, R36 itself. ``timed_endpoints`` keeps R35's 118,130, since none of the checks run here renews it and the ECO's buffers add no endpoint.
