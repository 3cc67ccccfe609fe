Positano-AVG integration guide
==============================

Positano-AVG is delivered as one hardened sky130hd block, ``positano_avg``, placed beside the DRAM controller of the detection processor. This guide tells you what the chip around it must provide and how the test team drives its clock controllers. Ports and registers are in the interface specification, and the function in the specification.

Views
-----

``make signoff`` and then ``make handoff`` build every view into ``build/handoff/`` from a clean checkout. The parasitics come from that sign-off run, and ``make handoff`` stops without it, or when the run extracted another layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``positano_avg.gds``
   * - Abstract
     - ``positano_avg.lef``
   * - Timing, one file per corner
     - ``positano_avg_<corner>.lib``
   * - Timing in the test modes, one file per corner
     - ``positano_avg_shift_<corner>.lib``, ``positano_avg_capture_<corner>.lib``
   * - Netlist, without and with supplies
     - ``positano_avg.v``, ``positano_avg.pg.v``
   * - Parasitics, one file per corner
     - ``positano_avg_<corner>.spef``
   * - Constraints by mode
     - ``positano_avg_func.sdc``, ``positano_avg_shift.sdc``, ``positano_avg_capture.sdc``

The corners are those of the kit's cell libraries: ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. The SRAMs have a typical view only, which stands in at every corner. The abstract blocks met1 to met4 over the whole block and leaves met5 open, where the supply straps stand as the pins ``VDD`` and ``VSS``.

Clocks
------

``clk_core`` comes from the chip PLL at 106.25 MHz and ``clk_cfg`` from the same PLL at exactly half that rate with rising edges aligned at the block's pins. ``clk_smp`` comes from the ADC receiver and is asynchronous. ``scan_clk`` comes from a test pin. The block's trees are built for an insertion delay of at most 4.5 ns from each clock pin, controllers included, so the neighbours can balance to it.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, which also feed the SRAMs' ``vccd1`` and ``vssd1`` inside it. Connect them at both ends of every met5 strap on the west and east edges. The block's static drop budget assumes these feed points. Signals use met1 to met4 only, so the chip may route over the block on met5 between the straps.

DRAM controller
---------------

The controller's port logic for this block must:

- hold ``dram_wr_req_ready`` and ``dram_wr_dat_ready`` high while the block writes at the sustained rate, because the write stream is then fully loaded;
- return read data in request order, two beats per request, the lower 32 bytes first;
- return the written data for any read accepted after the last beat of that write was accepted;
- be reset by ``rst_core_n``, discarding accepted reads whose beats have not been taken and partial write bursts, and raise no return valid or ready until ``rst_core_n`` has been high for one ``clk_core`` cycle.

Read returns later than about 900 core cycles at full rate are tolerated, but the affected bins are summed without their priors and flagged in the event record.

Encoder and ADC receiver
------------------------

The ADC receiver must stamp encoder edges on the same count of valid samples that the block keeps, and must reset that count together with ``rst_smp_n``. An edge must reach ``enc_*`` no later than 4 sample periods after the sample with the index of its integer time.

Clock controller programming notes
----------------------------------

Each fast clock has an on-chip clock controller, ``u_occ_core`` for ``clk_core`` and ``u_occ_smp`` for ``clk_smp``. In shift both pass ``scan_clk``. In capture each gives exactly two pulses of its functional clock, first ``clk_core`` and then ``clk_smp``. The cfg domain captures on ``scan_clk`` after both. The PLL and the ADC receiver clock must run through the whole test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - What the tester does
   * - Enter test
     - Set ``test_mode`` to 1 and keep it there for the whole test. Resets follow their pins directly in test mode.
   * - Shift
     - Hold ``scan_en`` at 1 and clock ``scan_clk`` at up to 25 MHz. Chains are 1,200 flip-flops at most.
   * - End of shift
     - Stop ``scan_clk`` low. Wait at least 100 ns, then lower ``scan_en``.
   * - At-speed pulses
     - Wait at least 400 ns with ``scan_clk`` low. In that time ``u_occ_core`` synchronizes ``scan_en`` over three ``clk_core`` cycles and gives two pulses, then ``u_occ_smp`` sees its done through a synchronizer and gives its two pulses.
   * - cfg capture
     - Give one ``scan_clk`` pulse.
   * - Back to shift
     - With ``scan_clk`` low, wait at least 100 ns, raise ``scan_en``, wait at least 100 ns, and shift again.

The 100 ns holds exist because each controller's clock mux switches on ``scan_en`` and is a plain mux: its inputs must both be low while the select changes. A controller gives no further pulse until ``scan_en`` has risen and fallen again.
