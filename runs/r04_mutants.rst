R04 mutants
===========

The mutant check first ran at commit 7884a06 with all twelve bench runs passing, on 6 cores in 494 s. It caught 25 of 30 mutants in the full draw, against 26 needed, and passed the control draw.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Answer
   * - 19
     - last stage of the core-side synchronizer of the FIFO write pointer, Gray bit 0, stuck at 0
     - The bench never let the FIFO run empty while the write side paused, because ``adc_valid`` was always high. The mixed run now pauses ``adc_valid`` for 4 to 24 cycles.
   * - 10
     - ``clear_seen`` of the gap sticky bit stuck at 0
     - The registers run now lands a STICKY clear on the last filler bin of a train and checks that the bit stays set.
   * - 29
     - bit 25 of the prefetch's group counter inverted
     - A missing prior of an undamaged revolution now fails the run once the window has had time to fill, which catches it.
   * - 9
     - clock pin of the weighting's root gate inverted
     - Not answered. The weighting's three stages then run on the falling edge between rising-edge stages, which keeps the 3-cycle latency in a zero-delay simulation.
   * - 16
     - bit 29 of a 32-bit counter stuck at 0
     - Not answered: no short run counts that far.

After the bench changes (commit of this record), the check caught 28 of 30 in the full draw (26 caught, 2 hung) and 17 of 20 in the control draw, in 373 s. The control survivors 94, 96 and 100 touch states that no legal traffic reaches: ``dec_valid`` stuck at 1 reaches the outputs only through ``dec_valid & dec_event``, whose event term already needs a valid bin; a return's second beat can be kept after its first was dropped only for a group beyond the 1,008-bin lead, which is never requested; and the ``axi_rresp`` mutation needs a finished table access in the first cycle of a table read.
