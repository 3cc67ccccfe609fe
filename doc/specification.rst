Positano-AVG specification
==========================

Positano-AVG is the stacked-revolution signal averager of the inspector's detection processor. The illumination spot covers four turns of the spiral, so every point of the wafer passes under it on four revolutions. The block puts four 16-bit detector channels onto a fixed angle grid, reads back the same angle bin of the three previous revolutions from DRAM, forms a weighted coherent sum per channel, and compares that sum with a tracked haze baseline to emit defect events. It sustains one bin of all channels per core cycle at 106.25 MHz.

The ports, registers, DRAM layout, event record and collision outcomes are in the interface specification. This page gives the function, the number formats, the clocking, the resets and the floorplan. A bit-exact reference model of the function lives in ``model/``.

Terms
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Meaning
   * - line
     - One of the 2,048 encoder lines of a revolution, numbered from the index edge
   * - G
     - Grid exponent, 0 to 8 (register ``GRID``)
   * - N
     - Bins per revolution, 2,048 x 2^G
   * - bin
     - One point of the angle grid, holding one unsigned 16-bit value per channel
   * - run
     - The sequence of revolutions from a start to the end of averaging
   * - p
     - Bin sequence number in the run, counted from 0 at the start, modulo 2^32. Revolution r = p / N and angle index b = p mod N.
   * - slot d
     - The part of the revolution buffer that holds revolution r-d (d = 1, 2, 3) around the current angle
   * - group
     - Eight bins that start at a multiple of 8, the unit of a DRAM read and of a valid tag
   * - damaged
     - A revolution whose DRAM copy is not complete and correct. It is never used as a prior.

Parameters
----------

``CHANNELS`` is 4. It was set from the first synthesis (the cell count is in the runs record) and is never overridden. At 4 channels, the largest value accepted, the synthesized RTL came to 62,458 cells (runs records R05 and R07), so the planned size is corrected to that count. The estimate of about 90,000 cells is not reached, and no logic is added to reach it. The specification's cell ceiling is 125,000, twice the corrected planned size. The RTL describes the 4-channel layout only. A build at 2 or 3 channels would need the bin layouts of the architecture (32-bit bins and a doubled window at 2, a zero fourth lane at 3), which are not implemented.

Data flow
---------

Samples enter in the west on ``clk_smp`` and cross into the core through an asynchronous FIFO. Encoder edges enter in the west on ``clk_core``. The interpolator turns edges into a stream of bin times, and the resampler turns samples into bins at those times. Each bin goes to the DRAM writer and, in the same cycle, to the revolution buffer, where its three priors are read. The weighting unit sums the four revolutions per channel, and the threshold unit compares the sums with the baselines and passes event records to the event FIFO. The prefetch reads the prior revolutions from DRAM ahead of the current bin and writes them into the buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - ``smp_capture``
     - clk_smp
     - Registers ``adc_*``, counts valid samples (24 bits), writes sample and index into the FIFO
   * - ``smp_fifo``
     - both
     - 16 x 88-bit asynchronous FIFO with Gray pointers
   * - ``enc_interp``
     - clk_core
     - Line count, line correction, period, bin times
   * - ``corr_table``
     - clk_core
     - Line correction table in one macro
   * - ``resampler``
     - clk_core
     - Sample window and 4-tap interpolation, one bin per cycle
   * - ``bin_writer``
     - clk_core
     - Writer FIFO and 128-byte bursts
   * - ``prefetch``
     - clk_core
     - Read requests, return tracking, staging, valid tags
   * - ``rev_buffer``
     - clk_core
     - Twelve buffer macros, capture registers, parity select
   * - ``weighting``
     - clk_core
     - Weighted coherent sum per channel
   * - ``threshold``
     - clk_core
     - Baselines and event decision
   * - ``event_out``
     - clk_core
     - 32-entry event FIFO and the ``evt_*`` port
   * - ``cfg_regs``
     - clk_cfg
     - AXI4-Lite slave and registers
   * - ``power_ctrl``
     - clk_core
     - Idle detection, drain handshake, root clock gate enables
   * - ``clock_controller``, ``clock_mux``
     - own
     - At-speed capture controllers and the cfg test clock mux

Sample capture
--------------

Every sample with ``adc_valid`` high increments a 24-bit count of valid samples. The count is the sample index s, and each sample enters the FIFO as the pair (s, data). The count runs through idle and through ``rst_core_n``, and is cleared only by ``rst_smp_n``. The first valid sample after ``rst_smp_n`` has index 0. The ADC receiver keeps the same count for the encoder timestamps and must be reset together with ``rst_smp_n``. A sample that finds the FIFO full, or its write side gated, is lost. The core sees the loss as a gap in s.

Encoder interpolation
---------------------

Every edge with ``enc_valid`` advances the line count L by one modulo 2,048, and an edge with ``enc_index`` sets L to 0. An index edge whose previous line was not 2,047 is an index error while a run is in progress. The revolution that it ends is damaged, ``INDEX_ERROR_COUNT`` counts it and ``STICKY`` bit 4 is set. The corrected edge time is::

    Tc = (enc_time + (sext(corr[L]) << CORR_SHIFT)) mod 2^32

where corr[L] is the table's signed 8-bit entry in units of 1/256 sample. The period of line L is P = Tc(L) - Tc(L-1) modulo 2^32, limited to 0xFF_FFFF. Edges wait in a 12-entry queue at the pins and pass into the line count while the 4-entry line queue in front of the bin generator has room for them and for every line in flight. At G = 0 an edge can wait about 9 core cycles for the samples that its bin needs, with one edge arriving per cycle. When an edge finds the pin queue full, the oldest edge in it is counted as a skipped line, and so is every later edge until an edge leaves the pin queue while no skipped line waits in the count. That edge and every later one pass again. Skipped edges still in the three stages between the pin queue and the count are taken before it, so its line waits behind at most three skipped lines. A skipped line keeps its place in the line count and the run decision, so every later line keeps its angle, but its 2^G bins are filler bins. A skipped index edge keeps its revolution start, its run start and its G, so the first bin of its revolution loads the revolution's settings and clears its damage as it would for an edge that passed. Skipped lines drain only through the spare bin rate. After a 3,000-sample stop of the encoder at G = 2 and 90% of full rate, filler bins run for about 2.6 revolutions (directed test long-line). After a 767-sample pause at G = 1 and 84% of full rate they end about 2,200 bins after the line that spans the pause (directed test skip-drain). The first lines after the skipped ones can lose samples that arrived while the sample FIFO was full, which made 11 filler bins in that test. Up to 16 skipped index edges can wait, which is about 32,800 skipped lines with an index edge every 2,048 lines, and the count holds at most 65,520 lines. An index edge that would be the 17th waits in the pin queue, and an edge that finds the pin queue full while the count or the marks are full is lost. This happens only above the sustained rate, or where the bins of one line wait long enough for 16 revolutions of edges to arrive behind it.

The settings are copied when an index edge leaves the pin queue, also where it is skipped. The first bin of a revolution can then be decided after later index edges have been copied: where its index line waits in the line queue behind a long line while the next index edge is skipped, and where its own index edge is skipped and waits. The register file therefore writes each copy into one of 17 rows, one for each revolution that can be copied before its first bin leaves the generator: the 16 waiting skipped index edges and one more, either an index line waiting in the line queue ahead of them or a revolution whose first bin is on its way to the threshold stage. An index line in the line queue has at most 15 lines ahead of it, so it never waits while the first bin of the revolution before it is on its way. The first bin of each revolution selects its own row as it leaves the generator, and the weighting and threshold stages load that row as the bin reaches them (directed tests settings-index-line and settings-waiting-marks). A stop drops the copies of revolutions whose first bin has not left the generator. The rows have no reset and are not on the scan chains (Test modes).

A run starts at the first index edge after ``CTRL.enable`` is set that has a period, that is, an edge before it since the enable, the last reset of any domain or the end of idle. The edge that ends idle counts. An edge that the core takes up to 4 core cycles after ``rst_smp_n`` rises falls in the FIFO's flush and gives no period. That edge starts revolution 0. Every later index edge starts the next revolution. A line count that wraps without an index edge starts the next revolution of p, but copies no settings and does not advance ``STATUS`` bits 19:8. At each index edge of a run, the grid, weights, thresholds and baseline shift in the registers are copied, and every bin of the new revolution uses that copy. The weights, thresholds and shift are copied in the register domain when the edge leaves the pin queue, at most 16 core cycles after it reached the pins, so a register write within that time may take effect at this edge or the next. ``CTRL.enable`` and ``CORR_SHIFT`` take effect for the edges that leave the pin queue after the write, at most 16 core cycles after they reached ``enc_*``. ``CORR_SHIFT`` is applied 2 core cycles after an edge leaves the queue, so an edge that left it up to 2 core cycles before the write may use the new value as well. An index edge whose copied G differs from the G in use ends the run and starts a new one at that same edge. After an index error the next run starts at the next index edge, also where the erroring edge brings a new G. A run that ends at an index edge completes the bins of the lines before that edge.

Bin times
~~~~~~~~~

Line L of the run yields bins b = L x 2^G + k for k = 0 to 2^G - 1. Their times, in units of 2^-20 sample, modulo 2^44, are::

    step = (P << 12) >> G
    t(k) = (Tc(L) << 12) + k * step

so the bins of a line spread over the previous line's period. A bin's sample position is i = t[43:20] and its phase is mu = t[19:8], 12 bits.

The encoder edge with time T must reach ``enc_*`` no later than 4 sample periods after the sample with index floor(T) has reached ``adc_*``. Samples that a late edge needs wait in the sample FIFO, which holds 16. Its pointer synchronizers hide up to 7 of those entries from the read side, so the bound leaves room for them. An edge later than the bound loses samples to FIFO overflow, and the bins that need them become filler bins. The bound holds for Tc as well, so a correction that moves an edge earlier shortens the lag that it may have. An edge may reach ``enc_*`` at most one sample period before the sample with index floor(T) reaches ``adc_*``.

Resampling
----------

The resampler keeps a window of four samples. For a bin at position i it needs the samples with indices i-1, i, i+1 and i+2 (modulo 2^24). Older samples are dropped from the window. When all four are present, each channel's value is::

    m  = mu                                  (0 to 4095)
    m2 = (m * m) >> 12
    m3 = (m2 * m) >> 12
    k0 = -m3 + 2*m2 - m
    k1 = 3*m3 - 5*m2 + 8192
    k2 = -3*m3 + 4*m2 + m
    k3 = m3 - m2
    acc = k0*x(i-1) + k1*x(i) + k2*x(i+1) + k3*x(i+2)
    y  = clamp(floor((acc + 4096) / 8192), 0, 65535)

This is the Catmull-Rom cubic in 13-bit coefficients whose sum is exactly 8,192, so mu = 0 gives x(i). If the window shows that one of the four samples is missing, because the sample at i-1 is already gone or the indices are not consecutive, the bin is a filler bin: all its values are 0, ``GAP_COUNT`` counts it, ``STICKY`` bit 5 is set and its revolution is damaged. While a run is in progress, every index step above one between a sample in the window and the next one taken adds the samples missing to ``SMP_OVERFLOW_COUNT`` and sets ``STICKY`` bit 0. This includes samples lost while the FIFO was gated in idle, where the window still holds a sample from before them.

While no bin waits at its head and the interpolator has offered no bin for 4 core cycles, inside a run or outside one, the resampler keeps its window full and drops the oldest sample whenever 8 or more further samples are waiting, its look-ahead entry included. The samples that the next bin can need are then still there, within the lag bound, also where bins lie tens of samples apart or a run is about to start. The resampler emits at most one bin per cycle. Its output register starts the fixed-latency pipeline below, which never stalls.

Writing to DRAM
---------------

The writer takes every bin, filler bins included, and writes it at its place in its revolution's region (interface specification, DRAM ports). Bins reach it in rising p, so bursts cover 16 consecutive bins that start at a multiple of 16. When a burst's first bin finds fewer than 16 free entries in the 32-beat FIFO, the whole burst is dropped and its revolution is damaged. When a run ends, by idle, by ``CTRL.enable`` cleared or by an index error, an open burst is filled up with zero beats and sent, and its revolution is damaged. The writer closes the run one core cycle after the interpolator and the resampler hold no bin of it, so every bin that reaches the event decision is written before the padding. A run that ends at an index edge completes the bins of its last lines, while a run ended by idle, by ``CTRL.enable`` or by a reset discards those that still wait for their samples. The writes of a run, and the prefetch's reads, use the ``DRAM_BASE`` copied at the run's start, also those sent after the run has ended.

The writer's done position is the p just past the last burst whose last beat has been accepted. It moves past dropped bursts once every burst before them has had its last beat accepted, unless a burst that follows them has started by then. While such a burst is still being sent, the done position stays just past the last burst before the dropped ones.

Prefetch and revolution buffer
------------------------------

Each slot holds a window of 1,024 bins in four macros: bank parity (even and odd b) times channel pair (channels 0-1 and 2-3). Bin p lies at address (p >> 1) mod 512 of its parity bank, channel 2j in bits 15:0 and channel 2j+1 in bits 31:16 of the pair-j macro. Because N is a multiple of 1,024, this address depends only on the angle, and the slots never rotate.

Requests
~~~~~~~~

The prefetch walks groups q (a multiple of 8, in p) from the start of the run. Group q is requested once q < p_next + 1008, where p_next is the p of the resampler's next bin. For each q the slots are requested in the order d = 1, 2, 3, for the prior group at p_t = q - d x N, and a slot whose prior falls before the run start (q / N < d) is skipped. A request is issued only when p_t + 8 is not beyond the writer's done position, which is the read-after-write interlock. The lead of 1,008 bins is the window less two groups, so a group is never written while its location is still being read, and it stays below N - 1,024 at every G.

Requests already queued when a run ends are still offered, and at a grid change the walk of the ended run goes on until the new run's first bin leaves the resampler. Their returns are kept or dropped by the rules below until the first bin of the next run leaves the resampler, and are discarded from then on.

Returns and tags
~~~~~~~~~~~~~~~~

Returns are matched to requests by replaying the same walk, since they come back in order. Each slot has a two-beat staging register and writes two bins per cycle into its four macros. A returned group is written only if its q is at least p_next + 16 when its first beat is accepted. Otherwise both beats are dropped and its tag stays clear. The second beat is kept only if its group is still at least p_next + 16 when the beat is accepted, and a group's prior is used from 5 cycles after its second beat is accepted. Each slot has a valid tag for each of its 128 groups. The tag is set when both beats of the group have been written, and cleared when the last bin of the group has been read, and all tags are cleared at a run start. At a run start the outstanding returns are counted off and dropped as they arrive.

Reading
~~~~~~~

Bin p reads address (p >> 1) mod 512 in the six macros of its parity bank, one cycle after it leaves the resampler. The read data is captured at the macros, and the parity select forms three 64-bit priors. The prior of slot d is used if its tag is set, revolution r-d is in the run (r >= d) and revolution r-d is not damaged. Otherwise it is 0, its ``missing`` bit is set in the event record and ``MISSING_COUNT`` counts it. A revolution's damage is final when its last bin leaves the resampler, which is before the first bin of the next revolution is read.

Weighting
---------

For each channel c, with x0 the current bin and xd the prior of slot d (0 where missing)::

    S(c) = (sum over d of WEIGHT[c][d] * xd(c)) >> 14

The weights are unsigned 16-bit with 14 fraction bits, and the 34-bit sum leaves a 20-bit S. Missing priors are not renormalised.

Threshold and events
--------------------

Each channel keeps a baseline B with 20 integer and 16 fraction bits. The first bin of a run loads B = S << 16. Every later bin first compares and then updates::

    hit(c) = S(c) > B(c)[35:16] + THRESH[c]
    B(c)   = B(c) + (((S(c) << 16) - B(c)) >>> k)

where >>> is an arithmetic shift of the signed difference and k is ``BASE_SHIFT``. A bin with any hit yields an event record. ``BIN_COUNT`` counts every bin that reaches the decision.

Latency
~~~~~~~

A bin reaches its event decision exactly 7 core cycles after the resampler's output register: 2 cycles for the buffer read and alignment, 3 for the weighting, and 2 for the compare. That leaves one cycle of the 8-cycle limit, and an RTL assertion checks it on every bin.

At the ports the latency shows between the write request of a burst and the event record of the burst's first bin. The writer offers the request 2 cycles after that bin leaves the resampler's output register, provided that no request is waiting and fewer than two accepted bursts still have beats to send. The event path offers a record 2 cycles after its decision, provided that ``evt_ready`` has not been low while ``evt_valid`` was high since ``evt_valid`` was last low. The record is then offered exactly 7 cycles after the write request, and the testbench checks this on every such record.

Idle
----

``power_ctrl`` counts core cycles since the last encoder edge. The run ends and the drain starts ``IDLE_TIMEOUT`` + 2 core cycles after the clk_core edge that took the last ``enc_valid``, when ``power_ctrl`` asks the writer, prefetch and event path to drain. The writer waits until the resampler holds no bin of the run, then pads and writes its last burst, the prefetch waits until no read is outstanding, and the event path waits until its FIFO is empty and ``evt_valid`` is low. With every acknowledge in, it closes the root clock gates of the resampler, weighting, threshold, prefetch, buffer, writer and event path, turns off the macro selects, and tells the sample domain, through a synchronizer, to close the gate of its FIFO. The next encoder edge opens every gate again. A new run then starts at the next usable index edge. The sample counter, the encoder front end, the controllers and the cfg domain stay clocked. The handshake port registers sit on the ungated clock and are held at 0 while their unit is gated.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Domain
   * - clk_core
     - 9.4117
     - Every unit but those below
   * - clk_smp
     - 10.0
     - Sample capture, sample counter, FIFO write side
   * - clk_cfg
     - 18.8234
     - AXI4-Lite and registers, synchronous with clk_core at exactly twice its period
   * - scan_clk
     - 40.0
     - Shift in every domain and capture in the cfg domain

Paths between clk_cfg and clk_core are synchronous in the functional mode. clk_smp crosses into clk_core only through the FIFO's Gray pointers, the idle level and the reset-event synchronizers. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

Each fast clock enters at its pin, passes a buffer and its clock controller beside the pin, and then the root clock gates, one per unit, which stand beside the controller's mux. Each gate drives its unit's tree, which is split from the gate down so that every driver lies on the way from its parent to its children, with inverters for the inner nodes and long legs. Every root gate's enable comes from a register on the ungated branch a few rows from the gate. scan_clk enters beside the functional clocks and reaches the three muxes through inverter pairs. clk_cfg is balanced to clk_core, and clk_smp is held within 0.8 ns of clk_core, because in shift both run on scan_clk and their port registers are timed against one mean arrival (runs records R08 and R10). Insertion delay is at most 4.5 ns from the pin, controllers included, and skew at most 0.6 ns per domain with the macros' clock pins counted. The macros are clocked level with their capture registers. A register that the tree's legalization leaves more than 150 um from the leaf cut for it is handed to the nearest leaf of its region, which is clocked by the same root gate in the same phase (runs record R22). Because the routes can make a branch faster than the tree stage estimated, the timing ECO then times every clk_core leaf on the routed wires and puts a clkbuf_16 in front of the loads of each leaf net whose earliest register comes more than 0.45 ns ahead of the latest. The slow rules that it uses read this skew about 0.12 ns smaller than the sign-off extraction (runs record R35).

Inside the units, every group of 8 or more registers that loads on one condition has a leaf clock gate of its own, so that its registers take a clock edge only in the cycles in which they load (runs record R24 gives the power that this can save). The gate's enable is the group's load condition, computed from registers of the unit's own clock, or of clk_cfg, which is timed with clk_core, in the cycle before, and its test enable is scan_en. A leaf gate in front of registers with an asynchronous reset is also open while that reset is asserted, so that the registers take their reset value in a simulation whose reset is low from the start. The rule does not cover the root gates. Those of the core are open in reset, but the root gate of the sample FIFO's write side is closed while ``rst_smp_n`` is asserted. In such a simulation the FIFO's write pointer (``write_bin`` and ``write_gray``) and the synchronizers of its read pointer in the sample domain keep their power-up values until the gate opens after the release, and the FIFO's count assertion can then fire. The clock tree stage copies each leaf gate for every leaf's worth of its registers (at most 24 within 150 um, and at most 20 in the sample FIFO), and each copy drives its cluster through a clock buffer beside it, because the gate alone holds the clock slew limit at the typical corner only up to about 45 fF. The sample FIFO's entries stand in the strip's densest rows, where a leaf of 24 spread over up to 145 um and came to 150.01 ps at the typical corner against the limit of 150 ps (runs record R41). A copy hangs one level above the leaves of ungated registers, since a gate and its buffer are about as slow as a tree stage and a leaf buffer together, and the tree driver above it passes the true clock. The enable therefore loses only about one stage of the tree against its registers, and needs no register beside the gate, unlike a root gate's. Groups of fewer than 8 registers stay ungated, as do the valid and ready registers of the handshake ports, the synchronizers, the controllers and any register whose load condition comes straight from an input port.

The prefetch and the buffer stand in the far corner from the clock pins, and a leaf gate there made clk_core's latest branch later than the insertion limit allows. Their gates are region gates instead: each takes the free clock and the unit's root-gate enable with its own (``gate_en & enable``), stands beside the controller's mux with the root gates, and drives a tree of its own, so that its registers are no more stages from the pin than those of any other region. A region gate's enable loses the whole insertion delay against its registers, like a root gate's, but comes from the unit's logic, which stays where placement put it (runs record R26). The SRAM clock pins of a region get a tree of their own from the region's root, beside its registers' tree, and where a controller's mux feeds more than four root gates it drives them through two clkinv_16. The clock tree stage estimates wires with the slow extraction rules that sign-off uses.

Test modes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - Every domain on its own clock
   * - shift
     - 1
     - 1
     - Every domain on scan_clk
   * - capture
     - 1
     - 0
     - clk_core and clk_smp give two functional pulses each through their controllers, then clk_cfg's domain captures on one scan_clk pulse

Each controller is a plain mux between scan_clk and its functional clock behind a clock gate. In shift the mux passes scan_clk. When scan_en falls, the controller synchronizes it into its functional clock over three cycles, opens its gate for exactly two cycles (launch and capture) and closes it until scan_en has risen and fallen again. ``u_occ_smp`` starts only after ``u_occ_core`` has closed its gate, which it learns through a synchronizer, so the order of the two fast domains is fixed at every capture. The controllers' own gates have their test enables tied low, since a test enable on scan_en would pass functional pulses when scan_en rises. Their flip-flops are not on scan chains. Every other clock gate's test enable is driven by scan_en. In test mode each reset synchronizer's output follows its reset pin, so the tester controls the resets.

The tester must follow these rules, which the programming notes of the integration guide repeat with the timing:

- hold scan_clk low from 100 ns before to 100 ns after each edge of scan_en, because the mux select changes then;
- after scan_en falls, wait at least 400 ns before the cfg capture pulse on scan_clk, which covers both controllers' synchronizers and pulses;
- keep test_mode static for the whole test.

There are 16 scan chains, each inside one clock domain and none longer than 1,200 flip-flops, from ``scan_in[i]`` to ``scan_out[i]``. The RTL has the scan ports with the outputs tied low, and the flow inserts the chains after the first global placement. The 17 settings copy rows of the register file (5,780 flip-flops, ``u_cfg_regs.copy_*``) are left off the chains, which hold 17,549 other flip-flops and would need five more chains for them. Their gates open in shift, so the rows load the shifted values of the registers and are known in capture, but a fault inside a row is not seen by scan.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer. A port accepts or offers no transfer while the logic behind it is in reset, and for three cycles of its clock after the reset pin rises.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_core_n``
     - 32 clk_core cycles
     - Clears every core register: the run ends, every counter and sticky bit, the writer FIFO, staging, tags and event FIFO are cleared, and every core port's valid and ready is 0. The DRAM controller's port logic must be reset with it (interface specification, DRAM ports). The sample domain sees the reset through a synchronizer and empties the FIFO's write side. The sample count keeps running. A line table access from the register side answers SLVERR during the reset.
   * - ``rst_smp_n``
     - 32 clk_smp cycles
     - Clears the sample count and the FIFO's write side. The core sees the reset through a synchronizer, ends the run, empties the FIFO's read side and takes no sample written before the reset. The next run starts at the next usable index edge after the reset.
   * - ``rst_cfg_n``
     - 16 clk_cfg cycles
     - Returns every register but the counters and ``STICKY`` bits 0 to 2, 4 and 5 to its reset value, so ``CTRL.enable`` is 0 and the run ends. The AXI ports offer and accept nothing. The line table keeps its contents. The core's copies of the settings keep their values until the next index edge, and the bursts and reads of the ended run keep its ``DRAM_BASE``.

The minimum lengths cover each domain's own synchronizer and the other domains' reset-event synchronizers with a wide margin. At power-on all three resets are asserted together.

Testbench figures
-----------------

The testbench prints these lines, which the sign-off reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``FIGURE bins_per_kcycle``
     - Bins that reach the event decision per 1,000 core cycles over the sustained window, with ideal clocks at 17/16 bins per sample
   * - ``FIGURE load_from_ns``, ``FIGURE load_to_ns``
     - The sustained window of the workload
   * - ``FIGURE idle_from_ns``, ``FIGURE idle_to_ns``
     - The idle window of the workload, with the spindle stopped and clocks running

Floorplan
---------

Utilization is standard-cell area at the floorplan, with scan flip-flops and without tree, repair or fill cells, over the core area outside the macros and their halos. The outline is the macros, their halos and the cell area divided by 0.55, a rectangle of at most 1.5:1 under 7 mm2. It is fixed at RTL freeze from the measured cell area. It was fixed at 2,987.46 x 1,993.32 um, and from then on the specification's die-area goal holds the die to at most 5,955,000 um2, which is tighter than the limit of 7 mm2. Halos are 10 um on the north and south sides of each macro and 30 um on its east and west sides, except east of the slot 3 column, which stands 20 um inside the core's east edge. No halo holds a cell, so the column gaps, the table's west gap and the room east of slot 3 carry wires only. In the table's east gap a piece of rows 43 um wide stands between the two halos and holds repair buffers and logic at the channel density of 20%. Taking it out left 53 to 78 crowded gcells at the gap's mouths, where the nets that ended in the gap then turn (runs record R31).

The twelve buffer macros stand in the east in three columns of four, one column per slot, orientations FN, S, FN, S from the south, so that facing edges share a channel. Every buffer macro is mirrored about its vertical axis, which puts its write port in its east half: the write data of a slot's upper rows climbs the gap east of its own column, slot 1 the gap to slot 2, slot 2 the gap to slot 3 and slot 3 the room east of it, which the 20 um die margin widens to 40 um. The gap between the slot 1 and slot 2 columns is 40 um and the gap between the slot 2 and slot 3 columns 60 um. The read channels (between rows 1 and 2, and rows 3 and 4) hold the capture registers and parity selects, and the write channels (the south band, the channel between rows 2 and 3, and the north band) hold the write pins. The south band holds the ``dram_rd_*`` pins at 0.40 to 0.98 of the south edge, their registers and the return and staging registers, and the ``dram_wr_*`` pins at 0.25 to 0.38, under the first slot column, with the writer's port registers. The table macro stands 6.9 um inside the west edge of the core, level with the lowest buffer row and mirrored about its horizontal axis (FS), so that its register port's data, mask and address pins face the strip above it and its interpolator port's read data leaves its south side into the band under it, where it is captured. The wires between the strip and the south band pass the table in its west gap, which the 5 um die margin widens to 11.96 um, and in its 103.1 um east gap. The north edge carries the ``evt_*`` and ``axi_*`` pins at release 1.0's places, from 30.59 to 716.91 um from its west end (the pin table of the integration guide), and the test pins in its east part. The west edge carries, from the south, the ``enc_*`` pins just above the table (0.28 to 0.33 of its length), the ``adc_*`` pins with clk_smp and rst_smp_n (0.34 to 0.48), scan_clk (0.49 to 0.50), and clk_core, clk_cfg and their resets (0.51 to 0.54). During global placement the registers of the DRAM, event and AXI ports are held at their pins, the band under slot 1, the band under the table and the table's east gap are held to 20% density as channels, and so is the strip over the north end of the east gap and 40 um west of it, up to 100 um north of the table, where the gap's wires fan out. The south band is held to the same density at the foot of the column gaps west of slots 2 and 3 and 110 um east of each, where the return data from the south pins meets the write data that climbs the gap. The strip holds, from the south, the writer above the table by its east gap, the resampler and the clk_smp domain by the ``adc_*`` pins, the interpolator, ``cfg_regs`` and the weighting unit between the mouths of the read channels, and the threshold and the event path at the north end under the ``evt_*`` and ``axi_*`` pins (runs record R29).

The architecture's first cut put the table in the north-west corner. Global routing then overflowed by 42,582 tracks, almost all of it over the table and the band above it, because the table stood between the north pins with their logic and the rest of the strip, and macros block met1 to met4. In the south-west the table is passed by far fewer wires, and the overflow fell to about 22,000 tracks (runs record R05). The rest came from the vertical wires: the write data of every upper row climbs from the south band, and with the write ports in the west half of each macro, slots 2 and 3 shared one column gap while the table's 45 um gap carried slot 1 and the writer. Mirrored columns, cell-free gaps and an 80 um table gap brought the overflow to a few hundred tracks (runs record R07).

In the south-west, though, every wire between the strip and the south band west of the first slot column passes the table through its two gaps, and release 1.0's count of 8 crowded gcells after global routing was one draw of a wide spread: the gated netlist of release 1.1 left 21 to 4,296 over 18 trial layouts there (runs record R26). Release 1.1 therefore put the table in the north-west corner again and moved the north pins to the west edge under it (runs record R27), against the requirements' interfaces. Release 1.2 brings them back to the north edge. The table's two gaps are about 85 um of the strip's 763 um, so wherever the table stands one group of wires must pass it. In the north-west these are the nets of the 172 ``evt_*`` and ``axi_*`` pins and of the logic behind them, about 290 in all, and every north-west arrangement left 1,400 to 8,600 crowded gcells. In the south-west they are the writer's port wires, the prefetch's inputs and the table's own, about 250. Narrowing the gap between the first two columns from 60 to 40 um, where slot 1's write data takes at most 71 tracks, widens the table's east gap from 73.1 to 93.1 um, and the south-west table then left 5 crowded gcells at placement seed 3 against 181 and 195 at seeds 2 and 1, so the layout still depends on the draw (runs record R29). From the north edge, the clock trees' insertion came to 4.5 to 5.0 ns at the clock tree stage, because the writer and the prefetch lie far south of it, and from the middle of the west edge to 4.4 to 4.7 ns, so the clock and reset pins of the core and register domains stand there.

The table's passages were sized from a count of the global routes (``scripts/gap_traffic.py``, runs record R31). On release 1.2's layout the east gap held 288 vertical tracks on met2 and met4 beside the power grid, and the routes wanted 300 at its worst cut, met4 at 126% of its tracks. Half of that traffic was the writer's FIFO, whose flip-flops stand on both sides of the table, feeding the write-data registers at the south pins, and the rest the resampler's bins to the writer, the prefetch's walk to its request queue, ten scan chains and the DRAM base address. Holding the FIFO north of the gap in a fence took the strip's area from its other logic, which then crowded the gaps far worse, and narrowing the second column gap to widen the table's crowded that column gap instead. Release 1.3 therefore moves the three slot columns 10 um east, into the room east of slot 3, which keeps 40 um with the die margin, as much as the gap that carries slot 1's write data. The table's east gap is then 103.1 um, its routes take 293 of 314 free tracks (93%), and global routing leaves 3 to 5 crowded gcells at placement seeds 1 to 3. The west gap carries 13 nets, 61% of its tracks.

The outline was fixed at RTL freeze from the cell area that the floorplan measured on the frozen RTL (runs record R09):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area at the floorplan, scan flip-flops counted
     - 910,507 um2 (62,458 cells, 17,386 scan flip-flops)
   * - Cell area divided by 0.55
     - 1,655,467 um2
   * - 13 macros, 683.10 x 416.54 um each
     - 3,699,000 um2
   * - Halos inside the core
     - 513,742 um2
   * - Sum
     - 5,868,209 um2
   * - Core
     - 2,962.40 x 1,982.88 um, 5,874,084 um2
   * - Die, with 5 um margins and a 20 um east margin
     - 2,987.46 x 1,993.32 um, 5.955 mm2, 1.499:1
   * - Utilization at the floorplan
     - 54.8%

The core is 0.1% larger than the sum, because its width is set by the table, its 80 um gap and the three columns, and the south band steps by the 6.9 um grid of the macro edges. Release 1.2 narrowed the gap between the first two columns to 40 um inside the same core, which widened the table's east gap from 73.1 to 93.1 um. Since the table moved 6.9 um into the core, its west halo covers 3,012 um2 more of the core, and the floorplan measures 54.9% on the netlist above, that of the RTL at freeze (runs record R09). The current netlist, synthesized from the RTL of release 1.6 (72,013 cells, 970,099 um2 at the floorplan), measures 58.5% in the same core, above the 55% starting utilization, because the 17 settings copy rows add 5,780 flip-flops and their read selection, about 134,500 um2. No storage cell of the kit holds them within 55%, so the miss is listed open (runs record R41).

Signals route on met1 to met4. The router's antenna check sums the gate area of every pin on a wire, while the sign-off's check takes a macro input's small gate alone, so the timing ECO runs the open checker on every net into a macro input and puts a buffer outside the halo beside each pin that fails (runs record R41). The grid has met1 rails, met4 vertical and met5 horizontal straps, and a macro grid that crosses each macro's supply pins on met5. The supplies enter at both ends of every met5 strap on the west and east edges. Static drop stays within 3% per rail with 6 mW per macro. The sign-off adds these 6 mW to each macro's power from its typical view, so the measured drop is an estimate.

The met4 straps are 1.6 um wide at a 27.14 um pitch, and the met5 straps 1.6 um wide at a 27.2 um pitch. Across each SRAM the met5 straps widen to 4.8 um, so that each via4 onto an SRAM supply pin has three cuts. A 1.6 um strap has room for one cut there, and beside the edge feeds the SRAMs' outer supply pins drew up to 5 mA through it, twice the technology LEF's DC limit of 2.49 mA per cut. All 11 via4s over the limit, and 30 of the 31 above 0.6 of it, were onto SRAM pins. The straps therefore stay narrow over the cells, where a wide strap adds capacitance to the met4 wires beneath it. The SRAMs block met4, so no signal runs beneath the wide pieces. ``make grid-current`` holds every wire and via of the grid to those limits, with the currents of the sign-off's static drop analysis.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed after global placement, so that a metal-only change can find gates and flip-flops near the logic it alters. The mix follows the cells that the netlist uses most (plain flip-flops, nand2, inverters, nor2, and-or and or-and gates) and the changes that a block of this kind takes: a decode term, a gating term, a select and a register bit, with a buffer for a long new wire. A group is named ``spare_gNNN`` with three digits, and its cells ``spare_gNNN_<kind>_<k>`` with k counted from 0, except the tie cell, which is ``spare_gNNN_tie``. Every group contains exactly these cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Per group
   * - inv
     - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - nand2
     - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - nor2
     - ``sky130_fd_sc_hd__nor2_2``
     - 2
   * - a21oi
     - ``sky130_fd_sc_hd__a21oi_2``
     - 1
   * - o21ai
     - ``sky130_fd_sc_hd__o21ai_2``
     - 1
   * - a22o
     - ``sky130_fd_sc_hd__a22o_2``
     - 1
   * - mux2
     - ``sky130_fd_sc_hd__mux2_2``
     - 1
   * - xnor2
     - ``sky130_fd_sc_hd__xnor2_2``
     - 1
   * - buf
     - ``sky130_fd_sc_hd__buf_4``
     - 1
   * - dfxtp
     - ``sky130_fd_sc_hd__dfxtp_1``
     - 2
   * - dfrtp
     - ``sky130_fd_sc_hd__dfrtp_1``
     - 1
   * - tie
     - ``sky130_fd_sc_hd__conb_1``
     - 1

The tie cell's LO output drives the net ``spare_gNNN_lo``, which ties every input pin of the other cells of its group and nothing else. The flip-flops' clock, data and reset pins are tied too, so the spare flip-flops load no clock tree and are on no scan chain. The tie cell's HI pin and every spare output drive no other pin. Every standard cell of the function must lie within 150 um of the centre of some group, measured from the cell's centre, where a group's centre is the mean of its cells' centres. Spare cells do not count as cells of the function, and neither do taps, fill, decap and antenna diodes (``sky130_*_sc_hd__tap*``, ``sky130_*_sc_hd__fill_*``, ``sky130_*_sc_hd__*decap*`` and ``sky130_*_sc_hd__*diode_*``). You can check a placed or routed layout against these rules with ``make spare-cells``.

The spare stage (``flow/spares.tcl``) places the groups where the logic is. It counts the cells of the function that global placement has put outside the macros and their halos in 10 um bins, and places one group at a time at the bin centre that reaches the most cells that no group reaches yet, at a radius of 140 um, until every cell is reached, then drops the groups that others make redundant. The 10 um between 140 um and the reach cover the bins' size and the movement of legalization. The groups therefore stand over the west strip, the south band, the read and write channels and the north band at roughly 200 um spacing, and none in a column gap or a macro halo. The gates and the tie nets are marked don't-touch, so that no repair, resizing or buffering stage changes or removes them. The flip-flops are not, because a don't-touch flip-flop stops the clock tree builder, and with their clock tied no stage touches them. Spare cells count in the cell count, the area, the leakage and both power figures. The integration guide gives their number and a map.
