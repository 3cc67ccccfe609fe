R14 timed capture pulses, idle power on extracted wires, hand-off views
=======================================================================

Three runs on the routed layout of R13, with the sign-off run's extracted SPEF of each corner (``build/signoff/positano_avg/parasitics``), at commit bd1cf80 with the Makefile's own-check settings of the next commit.

Timed capture pulses
--------------------

``make capture-pulses-timed`` writes an SDF of the routed design at each corner (``scripts/write_sdf.tcl``, no clocks or case analysis set, so that every arc of the muxes and gates has a delay), and runs the capture bench on the netlist with the kit's timing models and their timing checks. Besides the two controller outputs it watches six leaf clock pins: for each controller the deepest and the shallowest ungated flop and the deepest flop behind a root gate. The SRAMs and the chains are filled with random data first, so that the root gates' enables are known.

.. list-table::
   :header-rows: 1

   * - Corner
     - Result
     - Controller output latency (ns)
     - Leaf latency (ns)
     - Functional pulse width, core / smp (ns)
   * - tt
     - pass
     - 0.49 to 0.53
     - 1.74 to 2.32
     - 4.839 / 5.141
   * - ss
     - pass
     - 0.97 to 1.05
     - 3.22 to 4.27
     - 4.871 / 5.182
   * - ff
     - pass
     - 0.31 to 0.35
     - 1.16 to 1.54
     - 4.777 / 5.077

Each corner gives::

    capture: PASS: 50 sequences, u_occ_core 100 and u_occ_smp 100 functional pulses (exactly 2 each per capture), 0 in shift, 503 and 503 scan pulses passed in shift, 6 leaf clock pins whole, order core, smp, cfg in every sequence

The only timing-check violations after the chains are loaded are setup misses at the first stage of the controllers' ``scan_en`` and ``start`` synchronizers (5 at tt, 2 at ss, 1 at ff), whose inputs are asynchronous. There are none on other controller cells, clock-gate enables, clock-pin widths or other registers. ``scan_en`` fell between 0.12 and 9.31 ns into a clk_core cycle over the 50 sequences.

The check was seen to fail on edited SDF files (10 sequences each): a 1 ns longer rise at the core mux output gave 3.8 ns runt pulses and ``capture: FAIL: 10 of 10 sequences wrong`` at all three corners, a 450 ns delay on the smp mux select gave extra pulses in shift, and a 1.5 ns hold limit on the core controller's pulse-enable flop gave ``timing_checks: ... FAIL``.

What it leaves out: delays are one fixed set per corner, without on-chip variation or jitter, and a pulse narrower than a cell's delay is filtered by the models rather than shown. Timing-check violations are reported in a table and drive no X.

Idle power on extracted wires
-----------------------------

``make idle-power`` with ``POWER_SPEF`` set to the typical SPEF, on the same toggle counts as R13::

    idle_power: idle 23.053 mW, sustained 218.928 mW, ratio 10.5%, limit 12%: pass

With placement estimates of the wires (R13) the ratio was 10.6% (23.200 of 219.900 mW). ``make signoff`` now passes the sign-off run's typical SPEF to this check. Glitch power is still not counted.

Hand-off views
--------------

``make handoff`` wrote the 19 views of the integration guide in about 4 minutes on 3 threads, and its read-back check passed::

    check_handoff: positano_avg_ff_n40C_1v95.lib: 704 pins, arcs of 646 clocked ports complete, clock tree clk_cfg 1.45 to 1.50 ns, clk_core 0.09 to 1.60 ns, clk_smp 0.09 to 1.23 ns
    check_handoff: PASS, 19 views

The timing views carry no derate, because the model writer ignores them, so the chip must apply its own 5% on-chip variation. Exceptions with ``-to`` or ``-through`` are left out of the models, which makes them tighter than the block's constraints. The GDS was only checked for its header.
