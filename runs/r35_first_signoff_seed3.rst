R35 first sign-off of release 1.4's layout, and the three mends that followed
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 35b2bf9 on the seed 3 layout of runs record R34. It gave ``SIGNOFF FAIL`` with 29 checks passing and two failing, and two own checks failed::

    FAIL  slack        64 of 66 items passed, 350 s
            fail setup/func/ss_100C_1v60: -0.01617 ns (at least 0), u_prefetch.stage_head[0]$_DFFE_PP0P_/Q to u_rev_buffer.u_slot3_even_0.u_macro/addr0[6]
    ERROR faults       11 of 12 items passed, 325 s
            error root_gate_without_scan_enable: the command fails without the fault: ... capture: FAIL: 4 of 50 sequences wrong
    signoff: clock-report FAILED
    func     slow     clk_core             clk_core  15101  4.482         3.856        0.626    over
    capture-pulses-timed: typical FAIL

Every other check passed, among them drc, lvs, frozen, clocks, mutants (28 of 30 and 16 of 20), and the own checks pin-edges, spare-cells, scan-shift, four-state, capture-pulses, idle-power (9.8%), sram-read-hold and grid-current. That run also wrote its figures to ``runs/signoff.csv``, which the next record run replaces.

Setup
-----

The path runs from the prefetch's staging head through the address multiplexer and a chain of small slew-repair buffers to slot 3's address pins. The timing ECO read it at +0.093 ns on the slow rules, above its margin of 0.08 ns, so it sized nothing. The ECO now sizes up the cells of every path under 0.2 ns of slack. On the same routed database that sized 3 cells and the sign-off's slack check then read +0.155 ns.

Clock skew
----------

clk_core's earliest leaves on the sign-off extraction were the writer's FIFO entries at 3.856 ns, against 4.123 ns as the earliest leaf at the tree stage, while the latest, the prefetch's staging data, stayed at 4.482 ns. The tree stage balances on placement estimates, and the routes made that branch faster than estimated. The ECO now times every clk_core leaf on the slow rules, leaving out the controllers' registers and the clock gates, and puts a clkbuf_4 in front of the loads of each leaf net whose earliest register is more than 0.45 ns ahead of the latest. The slow rules read this skew 0.12 ns smaller than the sign-off extraction (0.513 against 0.626 ns), hence the target. The setup sizing then follows.

Timed capture bench
-------------------

The macros are clocked by ``scan_clk`` in shift, so during the chain load they take writes whose data comes from registers near the chain ends that are not yet loaded. When counting began, 102 words of ``u_slot1_odd_1``, ``u_slot2_odd_1`` and ``u_slot3_odd_1`` held X. A capture read one of them, and the X reached the enables of the root gates ``u_cg_weighting`` and ``u_cg_smp_fifo``. The locked bench samples only the nearest gate's enable, so it counted four leaf pulses as wrong. No gate latch changed while its clock was high, no timing check fired at a gate, and the gating checks had +0.488 ns of hold at ff. The include that the bench reads now refills every macro word still unknown when counting starts, as the macros are already filled before the load. With the same draws the typical run passed 50 of 50 sequences with no timing-check violation, and the planted root-gate fault still failed it. That trial ran the simulator by hand on R35's build, not through ``make``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R35 (35b2bf9)
     - After the ECO change, same routed database
   * - Setup at ss, sign-off slack check
     - -0.016 ns
     - +0.128 ns
   * - clk_core insertion and skew at ss (``make clock-report`` on the sign-off SPEF)
     - 4.482 ns, 0.626 ns
     - 4.485 ns, 0.570 ns
   * - Leaf nets delayed, cells added by hold repair
     - 
     - 81, 1,293
   * - Setup and hold at the end of the ECO, slow rules
     - +0.093 ns, +0.093 ns (ff)
     - +0.220 ns, +0.101 ns (ff)

Insertion stays 15 ps under its limit of 4.5 ns. The record run R36 repeats all of this from the committed scripts.
