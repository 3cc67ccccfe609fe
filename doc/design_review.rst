Positano-AVG design review
==========================

The plan was reviewed by readers who had no part in it and who had only the requirements and the plan. Each row gives a case that they showed to fail, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``). Rows S1 to S6 come from a second reading of the plan, rows G1 to G6 from a reading of the leaf clock gates of release 1.1 (runs record R25), row P1 from a comparison of release 1.1's layout with the requirements' interfaces, and rows C1 to C4 from a reading of release 1.2 as a block that must take changes after tape-out.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The FIFO carried data only, so after a long idle or a core reset alone every sample was numbered by pops and landed at the wrong angle.
     - high
     - Each FIFO word carries the 24-bit sample index, which runs through idle and core resets.
     - Bench ``test=idle`` (stop long enough to gate the FIFO, then restart) and ``test=reset_core`` (``rst_core_n`` alone in mid-traffic).
   * - R2
     - A core period of 9.4118 ns and a cfg period of 18.8235 ns are not exactly 1:2, so the timer paired edges 0.1 ps apart.
     - high
     - 9.4117 ns and 18.8234 ns everywhere.
     - ``signoff run --early`` (sdc) and the func timing of a cfg to core path.
   * - R3
     - At G = 0 the window equalled the revolution, so slot 1 read data still waiting in the writer, and the DRAM read-after-write order was unstated.
     - high
     - Lead of 1,008 bins, below both the window and N - 1,024. No group is requested before its burst's last beat is accepted, and the controller's read-after-write rule is stated.
     - Bench ``test=grid`` (G = 0, distinct data in five revolutions) and ``test=dram_write`` (write requests held while a DRAM model returns stale data for an early read).
   * - R4
     - With the write stream fully loaded, any stall of more than 32 beats filled the writer FIFO with no defined outcome.
     - high
     - The controller holds the write readys high at full rate. On overflow whole bursts are dropped and counted, and the revolution is damaged.
     - Bench ``test=workload`` (bins_per_kcycle) and ``test=dram_write`` (periodic ``dram_wr_dat_ready`` low).
   * - R5
     - Idle decided from encoder silence alone froze ``evt_valid`` and open DRAM handshakes, so the host took one event many times.
     - high
     - Idle is a request and acknowledge. Handshake port registers are on the ungated clock and held at 0 while gated.
     - Bench ``test=idle`` with ``evt_ready`` low and DRAM stalls.
   * - R6
     - The controller gate's test enable on scan_en passed at-speed pulses when scan_en rose, and a handshake mux never switches with scan_clk held low.
     - high
     - The controller gate's test enable is tied low, the mux is plain, and the programming notes give the hold times.
     - RTL assertions in the controllers; bench ``test=clocks`` (test-mode captures); ``make capture-pulses`` on the routed netlist, 50 sequences, two pulses per capture and none in shift (runs record R10); ``make capture-pulses-timed`` with the routed delays at ss, tt and ff, at both controller outputs and six leaf clock pins (runs record R14).
   * - R7
     - Tapping the macro clocks early broke the skew limit and raced the read data going invalid.
     - high
     - No early tap. Macros are clocked level with their capture registers, and read-data pins drive a register within 100 um.
     - ``make clock-report`` with macro clock pins as sinks, signoff electrical and gatesim, and ``make sram-read-hold`` (runs records R08 and R10).
   * - R8
     - The first die was at 33% utilization, and a four-macro-wide grid at 55% breaks the aspect limit.
     - high
     - Utilization counts cells over the core outside macros and halos. Three columns of four macros, one per slot, and a west strip.
     - ``make check-floorplan`` on the placed design; global routing with a few dozen crowded gcells that detailed routing clears to zero violations (runs records R07 and R09).
   * - R9
     - In capture the timer paired scan_clk and clk_core edges 2.35 ns apart, which a weight register into a multiplier fails.
     - high
     - The capture constraints bound those paths by one core period with ``-ignore_clock_latency`` and cut their hold check, with the reason written beside them.
     - signoff slack in capture mode, and ``make capture-pulses`` for the pulse order (runs records R09 and R10).
   * - R10
     - The stage budget used a plain flip-flop's delays and left out OCV on both clock branches.
     - medium
     - About 7.3 ns a stage, five full-adder delays.
     - Placed timing at ss with scan flip-flops, gates, OCV and uncertainty (runs record).
   * - R11
     - The macros' 0.04 ns pin slew limit is met by no kit cell.
     - medium
     - The SDC sets a max transition on those pins and they are listed under ``[[timing.macro_pin]]``.
     - signoff electrical on the routed layout, which holds 741 listed macro pins to the SDC's limit (runs records R09 and R10).
   * - R12
     - A late return, or a read and write of one address in one cycle, gave stale data with no flag.
     - medium
     - A valid tag per group and slot, and a 16-bin write margin.
     - Bench ``test=dram_read`` (return latency held at 1,100 cycles) and an RTL assertion in the buffer.
   * - R13
     - A weight update took 32 AXI writes, so bins mixed old and new weights, and a table write could meet an interpolator read.
     - medium
     - Settings are copied at the index edge, and the table refuses writes while enabled or running.
     - Bench ``test=grid`` (weight and threshold changes) and ``test=registers`` (table write while running).
   * - R14
     - At exactly one bin per cycle, 100 ppm between clk_smp and clk_core overflows the FIFO in 1.3 ms.
     - medium
     - Demand is kept at or below 0.99 bins per cycle in operation, and overflow is flagged, counted and recovered by the index.
     - Bench ``test=clocks``.
   * - R15
     - The encoder edge lag was unbounded.
     - medium
     - The lag is bounded at 4 sample periods, and the FIFO holds the samples for that long beside the 7 entries that its synchronizers hide.
     - Bench ``test=clocks`` (edges at the bound and beyond).
   * - R16
     - The cell ceiling of 180,000 lets a design far over the estimate pass.
     - note
     - At CHANNELS = 4, the largest accepted value, the synthesized RTL came to 62,458 cells, so the planned size is corrected to that count and the ceiling is 125,000, twice the corrected size. The estimate of about 90,000 cells is not reached, and no logic is added to reach it.
     - The synthesis counts in the runs records R01, R05 and R07, and the sign-off's size check against 125,000.
   * - R17
     - Three channels had no bin layout.
     - low
     - Three channels would use the 4-channel layout with a zero lane.
     - None while CHANNELS is 4.
   * - R18
     - The table macro's read port also gives data after the falling edge.
     - low
     - Every macro read port has its capture register beside the macro.
     - signoff slack on the table's read paths, and ``make sram-read-hold`` on its port-0 read data (runs record R10).
   * - S1
     - A core reset alone with reads outstanding and a burst half sent left both DRAM streams misaligned for good, because returns carry no tag.
     - high
     - The controller's port logic is reset by ``rst_core_n`` and discards accepted reads and partial bursts.
     - Bench ``test=reset_core`` with the DRAM model reset by ``rst_core_n``.
   * - S2
     - A return later than the window set the tag of a location that the next lap then used with old data.
     - high
     - A returned group is written only while it is at least 16 bins ahead, and each tag is cleared when its group has been read.
     - Bench ``test=dram_read`` (late returns).
   * - S3
     - Samples lost to a FIFO overflow left bins with no valid source that later revolutions used as good.
     - high
     - A gap in the sample index gives filler bins and damages the revolution.
     - Bench ``test=mixed`` (sample gaps) and ``test=clocks``.
   * - S4
     - Changing G during a run summed bins from different angles for three revolutions, and a cfg reset can change G.
     - high
     - An index edge at which G changes starts a new run.
     - Bench ``test=grid`` (a G change starts a new run).
   * - S5
     - Hold on macro read data is checked against the falling edge, not the next rising edge that ends it.
     - medium
     - A scripted check of capture clock arrival plus hold against macro clock arrival plus read-data hold, at every corner and mode (``make sram-read-hold``).
     - ``make sram-read-hold`` on the routed layout (runs record R10).
   * - S6
     - The capture result depended on the phase between clk_core and clk_smp.
     - medium
     - ``u_occ_smp`` starts only after ``u_occ_core`` has closed its gate, through a synchronizer.
     - RTL assertions in the controllers; the capture simulation.
   * - G1
     - Handing a register that legalization left far from its leaf to the nearest leaf may put a gated register on another gate's copy or on an ungated leaf.
     - high
     - The clock tree stage hands a register only to a leaf driven by a copy of its own gate, found by the gate's enable net.
     - The sign-off's equivalence of the routed netlist to the RTL, which a register on another gate would fail (runs record R27).
   * - G2
     - A leaf gate's enable loses the gate and its buffer against its registers, about two stages, and placement, which times ideal clocks, does not see it; a region gate's enable loses the whole insertion delay.
     - medium
     - The clock tree stage, global routing and the timing ECO repair setup with the tree in place.
     - The sign-off's setup slack in every mode and corner (runs record R27); after the tree stage alone the worst region gate enable missed by 0.474 ns (runs record R26).
   * - G3
     - Inverting tree nodes give a gate the inverted clock one level above a leaf buffer.
     - medium
     - A tree driver whose children include leaf gates is a buffer where an inverter would invert the clock; the stage counts gates behind an inverter, and none are.
     - The sign-off's clock checks and the capture simulations with the routed delays (runs record R27).
   * - G4
     - The buffers' capture registers behind gates break the rule that the macros are clocked level with their capture registers.
     - medium
     - The capture banks' gates are region gates at the root, and the tree balances their leaves with the macros' clock pins.
     - ``make sram-read-hold`` on the routed layout at every mode and corner (runs record R27).
   * - G5
     - An enable computed from clk_cfg registers meets its gate in clk_core, and ``rst_cfg_n`` alone may change it in mid-traffic.
     - low
     - None beyond release 1.0's rule: clk_cfg is timed with clk_core, so such an enable is an ordinary synchronous path.
     - The sign-off's crossing check (runs record R27). Open: no bench test pulses ``rst_cfg_n`` alone while such an enable is in use.
   * - G6
     - The gates shrink the cell area, so the utilization at the floorplan falls under the specification's 55% and its tables go stale.
     - low
     - The outline stays frozen at release 1.0's size, and the floorplan check holds the utilization to at most 55% for a frozen outline.
     - ``make check-floorplan`` (48.8% in runs record R27).
   * - P1
     - Release 1.1's floorplan moved the ``evt_*`` and ``axi_*`` pins, with clk_core, clk_cfg and their resets, from the north edge, where the requirements put the host interface, to the west edge. Nothing checked which edge a pin stands on, and the routed layout of release 1.1 (runs record R28) has all 177 of them on the west edge, so its abstract is neither what the requirements ask nor pin-compatible with release 1.0.
     - high
     - The interface specification gives each port's edge in a table (Pin edges). The 172 ``evt_*`` and ``axi_*`` pins stand on the north edge again at release 1.0's places and in its order, and the floorplan was redesigned around them; the clocks and resets stand at the middle of the west edge, where the clock trees meet the insertion limit (runs record R29).
     - ``make pin-edges`` on the placed layout in ``make ci`` and on the routed layout in ``make signoff``; it fails on R28's routed layout and on the planted fault ``west_event_pin`` in the sign-off's faults check (runs record R29).
   * - C1
     - Release 1.2's layout routes and meets the clock insertion limit at one placement draw only. On its floorplan global routing after its repairs left 5 crowded gcells at placement seed 3 and 195 and 181 at seeds 1 and 2, and clk_core's latest leaf at the tree stage came to 4.480, 4.414 and 4.559 ns against 4.5 ns (runs record R29). A new netlist or a functional change that moves the placement could then fail the global route stage or the insertion limit with nothing left to try but another draw.
     - medium
     - The table's east gap, which the global routes of release 1.2 wanted 300 vertical tracks through against 288 free, is 10 um wider: the slot 3 column stands 20 um inside the core's east edge in place of 30 um, inside the same outline and with every pin in place. Global routing then leaves 4, 3 and 5 crowded gcells at seeds 1 to 3 with setup not negative. Clock insertion at every draw is still open: the tree stage reads 4.479, 4.518 and 4.531 ns, because the writer's FIFO in the south band lies some 2,400 um of tree from the clock pins behind two gates in series (runs record R31).
     - Three-seed trials at global routing in runs record R31, the global route stage's bound of 8 crowded gcells, ``make clock-report`` on the sign-off extraction in ``make signoff`` (runs record R32).
   * - C2
     - The block has no spare cells, so no fix found after tape-out can be made in metal only.
     - medium
     - Groups of 15 spare cells and a tie cell (inverters, nand2, nor2, a21oi, o21ai, a22o, mux2, xnor2, a buffer and three flip-flops) within 150 um of every cell of the function, every input tied low through the group's own tie cell, no output connected, kept off every repair (specification, Floorplan).
     - ``make spare-cells`` on the placed layout in ``make ci`` and on the routed layout in ``make signoff``; it fails on the planted fault ``untied_spare`` in the sign-off's faults check (runs records R31, R32).
   * - C3
     - The timing ECO on the routed layout sizes cells for setup and repairs slew, and routes them again, but reads no hold after it, so a hold miss that its own changes make reaches the sign-off.
     - medium
     - After its setup sizing the ECO reads hold at both corners of its constraints, on each corner's own extraction rules, repairs the misses in up to two rounds, each legalized and routed again, and fails the stage on any hold miss left.
     - The ECO's log gives hold before and after (runs record R32). On release 1.2's ECO database with a leaf clock buffer slowed, the stage fails with no hold rounds and repairs the miss with two (runs record R31).
   * - C4
     - The capture-pulse check watches no flip-flop behind two clock gates in series: 5,308 of the 14,975 flip-flops behind u_occ_core and 1,418 of the 1,526 behind u_occ_smp were counted but never picked (runs record R29).
     - medium
     - The check traces every gate of a leaf's chain and watches two doubly gated leaves under each controller. At such a leaf the bench follows the gate nearest it, whose edges come only through the gate before it, so the leaf must take exactly the edges that both gates passed.
     - ``make capture-pulses-timed`` at ss, tt and ff in ``make signoff``; it fails on the planted fault ``root_gate_without_scan_enable`` in the sign-off's faults check (runs records R31, R32).
