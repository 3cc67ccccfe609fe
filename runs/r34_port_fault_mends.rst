R34 port-fault mends of release 1.4, their directed tests and the layout draw
=============================================================================

Release 1.3, driven through its ports as the documents allow, lost samples when bins lay far apart, lost encoder edges behind a long line, left the last bins of an ended run unwritten, started a run across ``rst_smp_n``, sent writes outside ``DRAM_BASE`` after ``rst_cfg_n`` alone, and fired the prefetch's staging assertion at grid changes. Each cause was mended in the RTL at commits 17f1188, 6607207 (resampler and writer), e4f8964, 456ce04 (encoder interpolator), d7ca13d and 29a8083 (DRAM base and prefetch), merged at b8a9eeb. Each directed test below was committed and run on release 1.3's RTL first, then on the mended RTL.

Causes and mends
----------------

The resampler's window took no sample inside a run while no bin waited, so the FIFO overflowed once bins lay more than about 16 samples apart. It now drops its oldest sample inside a run too, once no bin has been offered for 4 cycles. A dropped sample s0 means that sample s0 + 11 or later is in the core, so an edge that could still need s0 would have to be more than 108 ns later than the lag bound allows, with the corrections applied. The 4-cycle guard covers an edge that leaves the pin queue just after the last queued bin.

The encoder interpolator passed an edge into the line count only while the line queue had room, so a first line whose bins spread over a 3,000-sample stop held up about 700 edges and the pin queue lost them. The oldest edge in a full queue now becomes a skipped line, counted in a 16-bit count, whose bins are filler bins placed far behind the resampler, and every later edge is skipped until the count is empty. Every later line keeps its angle. The flush of the sample FIFO now clears the period, so no run starts across ``rst_smp_n``, and an edge taken as idle is entered counts as the edge before the next.

The writer closed the run 16 cycles after ``run_busy`` fell, or at once on a drain, while the resampler still held bins of the run. It now closes one cycle after ``run_busy`` and the resampler's new ``rs_pending`` are both low, and the drain acknowledge waits for that.

The writer and the prefetch built their addresses from the live ``cfg_dram_base``, which ``rst_cfg_n`` clears. The interpolator now copies the base at the run start, the writer keeps it in each burst descriptor and the prefetch for its walk. The staging assertion now excludes the resync cycle, in which the arriving beat is discarded.

Directed tests
--------------

Seed 1, on release 1.3's RTL and on the merged RTL at b8a9eeb. Each takes 2 to 10 s.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.3
     - Mended
   * - slow-run (G 0, an edge every 20.0 samples, lag 0 to 20 ns)
     - FAIL: SMP_OVERFLOW_COUNT 7,566, GAP_COUNT 991, STICKY 0x21, 972 of 2,048 bins zero
     - PASS: counters 0, STICKY 0, 2,048 of 2,048 bins interpolated
   * - pause-run (90% of full rate, one pause of 30 samples after line 1,000)
     - FAIL: SMP_OVERFLOW_COUNT 25, GAP_COUNT 22, INDEX_ERROR_COUNT 1, STICKY 0x31, 1,242 wrong values
     - PASS: counters 0, 4,096 of 4,096 bins
   * - run-end-bins (3 idle ends, 40 ends by ``CTRL.enable``)
     - FAIL: 5 of 43 runs with decided bins not written
     - PASS: 0 of 43
   * - long-line (G 2, a 3,000-sample stop before the index edge)
     - FAIL: INDEX_ERROR_COUNT 1, GAP_COUNT 598, STICKY 0x31, 21,538 errors
     - PASS: INDEX_ERROR_COUNT 0, revolution 3 with all 8,192 bins right, filler bins up to line 5,389, 23,986 core cycles after the index edge
   * - reset-period, reset-period-grid2 (``rst_smp_n`` between line 2,047 and the index edge, G 1 and G 2)
     - FAIL: a run starts at that index edge and waits, BIN_COUNT stuck at 4,095 and 8,189
     - PASS: STATUS armed at that edge, the run starts at the next index edge, 2,086 and 4,085 bins right
   * - idle-edge (an edge in the cycle that enters idle, G 0)
     - FAIL: no run, STATUS 0x02
     - PASS: 1,093 bins right, 0 zero beats
   * - base-cfg-reset (non-zero bases, write port stalled before an ``rst_cfg_n`` pulse, a G 5 run)
     - FAIL: 3,937 write and 1,127 read requests outside their run's base
     - PASS: 0 outside the base
   * - grid-change-staging (GRID 0, 1, 2 in turn, returns gathered after each index edge)
     - FAIL: the staging assertion fires twice in 6 grid changes, at seeds 1 to 8
     - PASS at seeds 1 to 8

The nine earlier directed tests pass on the merged RTL, and ``signoff run --only lock,design,bench,mutants,coverage`` passes on it with the locked testbench unchanged.

Layout draw
-----------

The mended RTL synthesizes to 61,673 cells (release 1.3: 60,913). Global routing after the repairs, with the floorplan unchanged:

.. list-table::
   :header-rows: 1

   * - Seed
     - Crowded gcells, first route
     - Crowded gcells after the repairs
     - Setup at ss after global routing
     - Latest clk_core leaf at the tree stage
   * - 1
     - 6
     - 259
     - -0.942 ns
     - 
   * - 2
     - 29
     - 12
     - +0.454 ns
     - 
   * - 3
     - 0
     - 1
     - +0.147 ns
     - 4.494 ns

At seed 1, setup repair after the first route started from -1.899 ns at the data inputs of ``u_rev_buffer.u_slot1_even_1``. After it and the hold repair, the reroute left most of the crowded gcells in the first column gap at the mouths of the row gaps (x 1,476 to 1,525 um, y 500 to 580 and 990 to 1,000 um) and along the east edge beside slot 3. The cause was read from the seed 1 databases. The placer put the 32 selects of slot 2's captured read data (``u_rev_buffer.capture[128..223]``) in slot 1's write channel instead of slot 2's read channel, beside their capture registers, at about equal wirelength. Their 60 inputs then cross the first column gap at the read channel's mouth and climb it to the write channel's, beside slot 1's write data. At the first route 116 nets cross the gap at y = 760 um (87 at seed 3), the write data of ``u_slot1_odd_0`` and ``u_slot1_even_1`` is detoured to 3,843 and 3,415 um, and setup repair adds 209 and 180 buffers in the two mouths (17 and 9 at seed 3), which the reroute cannot place. The hold buffers are not among them. The east gap beside slot 3, which carries the prefetch's return data and slot 3's write data, is at 117 to 120% of its tracks at the first route at every seed.

Three trials at seed 1 tested this, none of them committed:

.. list-table::
   :header-rows: 1

   * - Trial
     - First route
     - After the repairs
     - Setup at ss
   * - The 32 selects moved beside their capture registers in a session, then the unchanged stage
     - 0
     - 4
     - +0.450 ns
   * - Slot 1's write channel held to 2% cell density in global placement
     - 34
     - 33
     - +0.081 ns
   * - A full global route after the repairs
     - 6
     - 813
     - -1.549 ns

The first shows the cause on this placement, but is no flow rule. The second clears the mouths but crowds the foot of the gap in the south band, and was tried at seed 1 only. A rule that keeps each read channel's selects in that channel is the cure still to be written and tried at three seeds.

Seed 3 is committed. Its layout routed with 0 router and 0 antenna violations, and the timing ECO ended at +0.093 ns setup at ss and +0.093 ns hold at ff.

Not covered
-----------

- Routing at three draws, a target of release 1.3, is missed at seeds 1 and 2.
- After a long stop of the encoder, the skipped lines drain only through the spare bin rate, so filler bins can run for revolutions.
- Only one skipped index edge keeps its marks. A second one while the first waits loses its revolution and run-start marks. That needs over 2,048 skipped lines at once, and no test makes it.
- An edge that the core takes up to 4 core cycles after ``rst_smp_n`` rises falls in the flush and gives no period.
- A register reset at the run-start edge can load a mix of old and zero base bits. The enable falls with it, so the run stops before its first bin and no request uses that copy. This is argued, not simulated.
- If an index error lets a second run start before the first run's first bin leaves the resampler, and ``DRAM_BASE`` is written between the two starts, the first run's bins use the second base. No test makes it.
- With a short ``IDLE_TIMEOUT`` the drain discards bins of the last lines that still wait for samples (a 5-line run ends with ``BIN_COUNT`` 1 at ``IDLE_TIMEOUT`` 7). The writer and the decision agree on them.
- After a run that ends at an index error, an open burst waits for the bins still in the resampler's head, which come only with their samples, the next run's first bin or a drain.
- The lower lag bound (an edge one sample early) and the 4-cycle guard of the window's drop are argued, not tested.
- The tests grid-change-staging and idle-edge read internal signals, and the averager bench checks the lossless figures at G 0 only.
