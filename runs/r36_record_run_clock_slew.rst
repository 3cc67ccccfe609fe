R36 record run with the ECO's skew step, and the clock slew that it broke
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 9a6e12f, which holds the ECO's sizing margin, its skew step with clkbuf_4 and the macro refill of the timed capture bench (runs record R35). The layout's finished DEF had the same checksum as the trial builds of R35 and of the release clone built beside it. The run gave ``SIGNOFF FAIL`` with 30 checks passing and one failing::

    PASS  slack        66 of 66 items passed, 440 s
    FAIL  clocks       24 of 27 items passed, 1170 s
            fail slew/func/tt_025C_1v80: 288 ps (at most 150), u_bin_writer.fifo[975]$_DFF_P_/CLK; 881 of 17501 pins over
    PASS  faults       12 of 12 items passed, 508 s
    SIGNOFF FAIL positano_avg (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, record

The faults check, which had failed in R35 because the timed capture bench failed on the clean design, passed, and so did the own checks ``clock-report`` (45 rows within the limits) and ``capture-pulses-timed``.

The 81 clkbuf_4 that the ECO put in front of early leaf nets drive up to about 20 clock pins each over the leaf's wire, which the leaf drivers before them (clkinv_8, buf_16 and clkbuf_16) drive at under 150 ps. The ECO now uses clkbuf_16. On the same routed database, ``signoff run --only clocks,slack`` then gave clocks 27 of 27 and setup +0.129 ns, and ``make clock-report`` on that run's SPEF gave clk_core 4.488 ns of insertion and 0.574 ns of skew at ss, against 4.485 and 0.570 ns with clkbuf_4. The record run R37 repeats this from the committed scripts.

In a fresh clone of 9a6e12f with an empty HOME, ``.ci/run`` passed 10 checks and failed none in 25 minutes, beside this run.
