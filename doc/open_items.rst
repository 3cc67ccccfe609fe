Positano-AVG open items
=======================

These are the known limits of the block and of its checks, with the run that shows each. The README lists them in one line each.

Routing and clock insertion depend on the placement draw
--------------------------------------------------------

Release 1.6's RTL, with 5,780 more flip-flops in the settings copy rows, was laid out at placement seed 1 after twelve trials at global routing (runs record R40). With its final settings the draw still decides the result: seeds 1, 2 and 3 left 0, 4 and 20 crowded gcells after global routing, against the limit of 8, and clk_core's latest leaf at the tree stage came to 4.519, 4.710 and 4.483 ns against 4.5 ns. Seed 1 was committed. With the sample FIFO's leaves of at most 20 registers (runs record R41), seeds 1, 2 and 3 leave 2, 10 and 38 crowded gcells, and the tree stage gives 4.494, 4.626 and 4.450 ns (runs record R42), so the layout meets both limits at seed 1 alone. Release 1.4's RTL routed at seed 3 only, where at seed 1 the placer put the selects of slot 2's captured read data in slot 1's write channel (runs record R34), and no flow rule yet keeps each read channel's selects in their channel.

The timing ECO delays the earliest leaf nets of clk_core to hold its skew within 0.6 ns on the sign-off extraction (runs record R35 gives the cause). A change that moves the placement can need another draw.

Utilization and scan of the settings copy rows
----------------------------------------------

The 17 settings copy rows of release 1.6 hold 5,780 flip-flops. With their read selection they add about 134,500 um2 of cells in the outline that was frozen at RTL freeze, and the floorplan measures 58.5% against the specification's 55% starting utilization. Latches in place of the flip-flops would give 56.7%, so no storage cell of the kit meets 55% in this outline. The item is listed open in ``signoff/pending``, where ``make check-floorplan`` reads it (runs record R41).

The rows are on no scan chain (``scan_excluded`` in ``flow/settings.tcl``), because the clk_cfg chain has room for 655 more flip-flops and clk_core's for about 140 within the limit of 1,200 per chain. A manufacturing test reaches their contents only through the functional path, by a register write and a revolution that loads the row.

Mutants that the bench lets through
-----------------------------------

Nine mutants survive the locked bench in the sign-off's mutant run on release 1.6's RTL (27 of 30 and 14 of 20 caught, runs record R41). The draw follows the RTL, so its numbers differ from earlier draws. Four of them survived release 1.5 as well and are argued or caught as before:

- Mutant 97, the threshold's decision valid stuck at 1 (``threshold.sv:148``), is equivalent. The threshold unit registers the event flag only for a valid bin, in the same stage and reset as the valid bit, and the event path reads the valid bit only together with that flag.
- Mutant 96, the beat half of a kept group stuck at 1 (``prefetch.sv:478``), keeps the second beat of a group whose first beat fell outside the keep window. No legal return shows it, because a group is requested inside the window and the window only moves forward until the group's second beat arrives.
- Mutant 90, ``run_n8[12]`` stuck at 1 where the walk reloads its group at the wrap of p (``prefetch.sv:312``), shows only after 2^32 bins, about 40 s of a run, and not at G = 4. The directed wrap test reaches p near 2^32 by a jump of p, on which the prefetch resynchronizes, and which the block's own resampler never makes.
- Mutant 10, ``clear_seen`` stuck at 0 in the gap flag's clear (``sticky_flag.sv:14``), clears ``STICKY`` bit 5 in both core cycles of the two-cycle clear, so a filler bin in the first cycle is lost against the collisions row of the interface specification. Directed test sticky-clear-collision fails on it, and reads internal signals to decide which outcome is due, which the sign-off's bench rules do not allow.

The others:

- Mutant 17, bit 29 of the gap count stuck at 0 in its adder (``sat_counter.sv:17``), shows only after 2^29 gap bins, about 5 s of filler bins, which no test makes.
- Mutant 5, bit 5 of the skipped lines taken behind the head mark stuck at 0 (``enc_interp.sv:676``), needs more than 32 skipped lines taken while a mark waits. The locked bench makes no skipped line. Directed tests skip-index-marks and settings-waiting-marks fail on it at both of their grids, and settings-index-line at G = 1; long-line and skip-drain-stop pass.
- Mutant 101, ``~stopping`` inverted where a skipped line reaches the skip count (``enc_interp.sv:598``), loses the skipped lines. Directed tests long-line and skip-drain fail on it.
- Mutant 93, bit 1 of queue entry 3's lead stuck at 0 (``enc_interp.sv:707``), and mutant 109, every entry's lead taken down with the head's (``enc_interp.sv:710``), pass every directed test. They need a queued line with a lead of two or three skipped lines, or two queued lines with leads, and no test was seen to make either.

Skipped lines
-------------

The skipped lines of a long line drain through the spare bin rate only, so filler bins can run for revolutions: about 2.6 after a 3,000-sample stop at G = 2 and 90% of full rate (directed test long-line). The first lines after the skipped ones can also be filler bins, because the samples that their edges need arrived while the sample FIFO was full. In skip-drain (G = 1, 84% of full rate) 11 of the first 43 bins after the drain were filler bins.

Up to 16 skipped index edges can wait, which is about half of the 65,520 lines that the skip count holds, because the clk_core scan chains hold no more flip-flops (runs record R39). A longer stop behind one line loses edges and ends the run with an index error.

Each revolution keeps its own settings copy in one of the register file's 17 rows until its first bin leaves the generator. Directed tests settings-index-line and settings-waiting-marks make an index line that waits in the line queue and three or four waiting skipped index edges, but no test fills all 17 rows, so the bound of 17 is argued in the specification (Encoder interpolation) and checked only by the interpolator's assertion in the runs that reach it. In settings-waiting-marks the revolutions after the fifth are filler bins whose priors are all damaged, so their sums are 0 and a wrong copy there would change no record.

The drain at G = 0 is not tested, since a line of one bin is never spread over a pause.

Functions outside the bench
---------------------------

Enable faults planted in the gated RTL (runs record R25) showed functions that the locked bench never checks, and that release 1.0's RTL has as well: the clear of the event drop counter, the flush of the sample FIFO's read pointer, the clear of the interpolator's bins-left count, the settings copy's enable and the end of a dropped burst in the writer. ``make directed-tests`` checks each of them and fails on each planted fault, but those tests are not part of the sign-off's count.

``tests/averager_tb.sv`` drives the block through its ports. It issues ``COUNT_CLEAR`` after records were dropped with the run ended, pulses ``rst_smp_n`` twice in mid-run and requires every later bin written to DRAM to be the interpolation of the samples sent after the reset, clears ``CTRL.enable`` at G = 3 while the resampler waits for samples inside a line, and writes ``THRESH`` 20 cycles after an index edge. The read pointer's flush shows only where no sample leaves the FIFO as the flush starts, so the second reset follows a pause of the receiver and comes two or three lines before an index edge.

At the ports, a wrong end of a dropped burst only delays read requests, for which the specification gives no bound, so ``tests/bin_writer_tb.sv`` checks the writer's done position itself. The specification (Writing to DRAM) gives the position after dropped bursts: past them once every burst before them is done, unless a later burst has started by then, in which case it stays just past the last burst before the dropped ones while that burst is sent. The test accepts any position between these two, so it does not check which of them the RTL takes. Either holds reads back and never lets one through early.

Capture bench on the RTL fails
------------------------------

``make capture-pulses-rtl``, the capture bench on the RTL, fails: the sample FIFO's assertion that the read side never counts more entries than the FIFO holds (``rtl/smp_fifo.sv`` line 234) fires 58 times, the same before and after the capture check followed gates in series (runs record R31), while the bench's own summary passes. The capture sequences load every flip-flop, the FIFO's pointers among them, with shifted data, and the assertion is not held off in test mode. No check or CI step runs that target. The capture sequences on the routed netlist, untimed and with the routed delays, pass.

Timing exceptions and margins
-----------------------------

The bound that the functional and capture modes put on the paths between the chain ends and the scan ports is timed only by the timing ECO (``constraints/scan_ports.sdc``). The layout constraints of the earlier stages time the scan ports on scan_clk, which is exclusive with the functional clocks, so placement and the clock tree stage do not see those paths. Given to every stage, the bound raised the crowded gcells after global routing to 51 (runs record R22).

The region gates' enables are logic of the prefetch and the buffer in the far corner that settles at the gates beside the clock controller, so they lose the whole insertion delay. After the tree stage the worst missed setup by 0.474 ns (runs record R26), and the later repairs closed them. The specification gives them no budget of their own.

The timing ECO reads hold only in the constraints of the layout, which time the functional and shift paths together. The capture mode's constraints are judged by sign-off alone.

Checks that are partial
-----------------------

The sign-off's rtl check does not prove every compare point, and rests the rest on 64 random runs of 20,000 cycles. The count follows the time that the proof gets in each run, so it is quoted with its run (R23: 733 of 53,201 rested; R28: 732; R30: 731).

DRC runs with the SRAMs as black boxes and without density, and no own check stands in for those parts.

The scan-shift and four-state simulations run the kit's cell models without delays, and the four-state run has no traffic on any port. The capture pulses also run with the routed delays at each corner, but with one fixed set of delays per corner and no on-chip variation, and a pulse narrower than a cell's delay is filtered by the models rather than shown.

The flow's own timing reports before the ECO extract with the platform's nominal rules, and the timing ECO extracts each corner by its own rules. The clock report reads the sign-off run's SPEF of each corner. It fails on a loaded net that the SPEF leaves out, but does not prove that the SPEF was extracted from the same routing.

The idle-power figure counts no glitch power. ``make signoff`` takes its wires from the sign-off run's typical SPEF. The idle-power fault runs only with ``--release``, since ``--only`` cannot be combined with it.

The hand-off timing views carry no on-chip variation derate, since the model writer ignores derates, and leave out the block's exceptions with ``-to`` or ``-through``. Their arcs through the SRAMs use the typical-only macro view at every corner and are estimates. The hand-off check reads only the GDS header.

Size and unreachable code
-------------------------

The synthesized count is about 72,000 cells at CHANNELS = 4, the largest value that the specification accepts. The estimate of about 90,000 cells is not reached, and no logic is added to reach it. The specification's ceiling is 125,000 cells, twice the planned size as corrected to 62,458 cells (runs records R05 and R07).

The coverage review found unreachable or very long branches: the default arms of ``cfg_regs.sv:369`` and ``rev_at_least`` (``prefetch.sv:67``, ``rev_buffer.sv:74``), the resync arms of ``prefetch.sv:216``, the walk wrap at p = 2^32 and the 2^24-cycle idle time-out. They stay in the RTL.
