# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

![Routed layout: the line table macro in the north-west corner, twelve buffer macros in three slot columns in the east, cell-free gaps between the columns carrying the write data, the logic in the west strip under the table and along the south band, pins on the west, south and north edges](runs/routed_layout.png)

**Status: release 1.1 signed off.** Release 1.1's release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit bfe5ef4 with an empty build folder (runs record R28), gave SIGNOFF PASS with 31 checks, every own check passed on its build, and `make handoff` wrote and read back the 19 hand-off views. Its design has leaf clock gates in the units, the far corner's gates at the root of the tree, and the table macro in the north-west corner (runs records R24 to R27). The release is tagged v1.1. The commits after it add directed tests beside the testbench (`make directed-tests`) and documents, and leave the RTL, the constraints and the flow as released. Release 1.0 (commit f208b57, tag v1.0, runs record R23) stays buildable from its tag. The picture is the routed layout of R28's build (`scripts/layout_image.tcl`, supply nets not drawn).

**Release 1.1: full-load power.** The sign-off's `power_mw` fell from 306.4 mW (R23) to 251.7 mW against the goal of 280 mW: the standard cells from 163.7 to 108.9 mW, the SRAMs' 142.7 mW by their view and the assumed 6 mW each unchanged. The idle-power ratio is 8.6% (13.53 of 156.87 mW), against 10.5% in R23. Every target of release 1.0 holds in R28. The project's equivalence proof of the routed netlist, which ended without an answer as one proof against the RTL (R27), passes in two steps (synthesized netlist against the RTL, routed netlist against the synthesized netlist).

## Targets and results

Figures come from the release run of release 1.1 at commit `bfe5ef4` (runs record R28) and the project's own checks on its build, unless the row names another source. Every figure equals that of the record run R27, whose layout was the same; release 1.0's figures are in runs record R23. The design is one flat level, so the sign-off timing is the flat timing of the whole block.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C | setup +0.072 ns at ss (func, capture), on the chain-end bound from `u_smp_fifo.u_gate_sync.stage[1]` to `scan_out[14]`, and +0.337 ns in the clk_core group; hold +0.074 ns at ff (shift), +0.078 ns (func, capture); sign-off slack passes in all 9 mode-corner pairs; the slack of the SRAM read-data and write paths is an estimate, on the SRAMs' typical-only timing view | R28 sign-off |
| Full-load power | the release 1.1 goal of 280 mW (`power_mw`) | 251.7 mW at tt with the workload's activity: standard cells 108.9 mW (163.7 in R23), SRAMs 142.7 mW by their typical view and 6 mW each | R28 sign-off goals |
| Cells | at most 125,000, twice the corrected planned size of 62,458 at CHANNELS = 4 | 60,913 after synthesis, 79,423 placed with tree, repair, taps and diodes | R28 sign-off |
| Sustained rate | 999 bins per 1,000 core cycles | 1,000 | R28 sign-off bench, `test=workload` |
| Decision latency | at most 8 core cycles | 7 core cycles for every bin: the RTL assertion in `latency_check` holds in every bench test | R28 sign-off bench |
| Die | under 7 mm2, frozen at RTL freeze as at most 5,955,000 um2 (2,987.46 x 1,993.32 um); at most 1.5:1 | 2987.46 x 1993.32 um, 5,954,964 um2, 1.499:1 | R28 sign-off |
| Utilization at the floorplan | 55% when the outline is sized; at most 55% in the outline frozen at release 1.0 | 48.8% | `make check-floorplan` on the R28 layout |
| Macro area | at least 3.698 mm2 | 3.699 mm2 (13 macros) | R28 sign-off |
| Scan | 16 chains of at most 1,200 | 16 chains, 17,386 scan flip-flops, longest 1,152; shift simulation of every chain on the routed netlist passes | R28 `make scan-shift` |
| Routing | at most release 1.0's 8 crowded gcells after global routing, no router violation | 4 crowded gcells after global routing, 0 router and 0 antenna violations after detailed routing | R28 |
| Clock insertion delay, skew | 4.5 ns, 0.6 ns per domain | 4.274 ns, 0.546 ns (clk_core, func and capture, ss) on the sign-off run's SPEF; every mode and corner within; the macro clock pins among the sinks are estimates, on the SRAMs' typical view | R28 `make clock-report` |
| Clock slew | the specification's 150 ps at tt | 146 ps worst, at `u_prefetch.stage_data[174]`; no pin over | R28 sign-off clocks |
| Idle power ratio | at most 12% | 8.6% (13.53 of 156.87 mW, typical SPEF; 10.5% of 218.57 mW in R23) | R28 `make idle-power` |
| Static IR drop | 3% per rail | 0.60% (10.9 mV) on VDD, 0.46% on VSS; estimate, since the SRAMs' power comes from their typical view with 6 mW per macro added | R28 sign-off |
| Grid current density | the technology LEF's DC limits | worst 0.586 of the limit, every wire and via within | R28 `make grid-current` |
| Capture pulses | two per controller per capture, none in shift | 50 sequences on the routed netlist: exactly two each, none in shift, without delays and with the routed delays at ss, tt and ff | R28 `make capture-pulses`, `make capture-pulses-timed` |
| Control outputs after reset | never unknown | 10 outputs known in every sample after each reset | R28 `make four-state` |
| SRAM read-data hold | no negative margin | +0.100 ns worst; estimate, on the SRAMs' typical-only timing view | R28 `make sram-read-hold` |
| Equivalence of the routed netlist | proved equal to the RTL | proved in two steps: the synthesized netlist equal to the RTL with the synthesis hints (47 s), and the routed netlist equal to the synthesized netlist register by register, with the tree stage's 212 copies of leaf clock gates allowed (5 s) | R28 `make equivalence` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.0% of branches | R28 sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 15 of 20 | R28 sign-off |
| Own checks seen to fail | each on a damaged input | 10 of 10 planted faults caught, the idle-power fault of a release among them | R28 sign-off faults |
| DRC, LVS | clean | clean (the SRAMs taken as black boxes, density not checked) | R28 sign-off |

## Building

The build needs the machine's EDA installation: the sky130A PDK with its SRAM macros under `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout with its Python module, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `tools/README.rst` names the synthesis, layout, simulation and equivalence tools and says which one runs each step.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/synth/` |
| `make floorplan` | floorplan, grid and scan flip-flops |
| `make place` | placed design with 16 scan chains, and its timing at the slow corner |
| `make cts`, `make route`, `make eco`, `make finish` | clock trees, global and detailed routing, timing ECO on the routed design, fill |
| `make gds` | merged GDS in `build/flow/gds/` and a picture of the layout |
| `make signoff` | the whole build, `signoff run` in every mode and corner, then the project's own checks below |
| `make clock-report` | insertion delay and skew of every clock tree in each mode at each corner, from the sign-off run's SPEF |
| `make scan-shift`, `make four-state`, `make capture-pulses` | netlist simulations of the scan chains, the reset X states and the capture pulses |
| `make capture-pulses-timed` | the capture pulses with the routed delays at each corner, from the sign-off run's SPEF |
| `make idle-power`, `make sram-read-hold` | idle-power ratio, and SRAM read-data hold at every mode and corner |
| `make power-breakdown` | standard-cell power by unit and class from the sign-off's power table and both idle-power windows, the enable registers and a clock gate estimate, in `build/power_breakdown/` |
| `make grid-current` | DC current density of every grid wire and via, from the sign-off run's static currents |
| `make handoff` | the views for chip integration in `build/handoff/`, after `make signoff` (the integration guide's Views section) |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan and scan targets on the placed design |
| `make congestion-image` | pictures of the crowded gcells after global routing, on the whole die and at the table macro |
| `signoff run signoff/positano_avg.toml --only faults` | each own check run again on a built file that a script in `faults/` damages, where it must fail |
| `make equivalence` | the synthesized netlist proved equal to the RTL, and the routed netlist to the synthesized netlist |
| `make directed-tests` | directed tests beside the testbench, of the prefetch walk across the wrap of p, drain requests around a group's first read, register writes with the address and data apart, the event drop counter's clear, a sample reset in mid-run, the end of a run with the resampler waiting inside a line, the settings copy at the index edge and the writer's done position past dropped bursts |
| `make ci` | the CI checks, which `.ci/run` runs |

Each layout stage saves its database in `build/flow/` and runs again only when the content of its inputs changes. Link `build/` to a folder outside the checkout if you want results to survive a new checkout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`, `make directed-tests`, the flow at full size through detailed routing and the timing ECO (failing on a router or antenna violation, and on negative routed slack that `signoff/pending` does not list), `signoff run --early` on the placed design, the floorplan check and the equivalence proofs (the synthesized netlist against the RTL, the routed netlist against the synthesized netlist), and ends with a line of passed and failed checks. A rehearsal of `.ci/run` in a fresh clone of commit 258e213 with an empty HOME, all nine directed tests included, passed 8 checks and failed none in 19 minutes on 8 cores, and one of the release commit bfe5ef4, before the directed tests were added, passed 7 in 33 minutes on 3 cores beside the release run R28.

The RTL is frozen. After the freeze, every RTL change cites a report, a review finding or a failing test.

## Documents

- `doc/specification.rst`: function, number formats, clocking, test modes, resets and floorplan
- `doc/interface.rst`: ports, handshakes, DRAM ordering, event record, register map and collision outcomes
- `doc/integration.rst`: views, clocks, supplies, DRAM controller requirements and the clock controller programming notes
- `doc/design_review.rst`: the review's failing cases, their fixes and the test or run that covers each
- `runs/`: the table of runs (`runs/index.rst`) and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step

## Open items

- The gated RTL draws three mutants that the locked bench does not catch, besides release 1.0's three below. Release 1.0's RTL has the same three expressions and its bench lets the same mutations through, but its draw picked other expressions. `run_n8[12]` stuck at 1 where the walk reloads its group at the wrap of p (`prefetch.sv:305`) shows only after 2^32 bins, about 40 s of a run, and not at G = 4. `w_pending` stuck at 1 in the cfg write start (`cfg_regs.sv:171`) takes a write address without its data, which the bench never shows, because its master presents the data at most one cycle after the address and drives `axi_wdata` from the start. `~drain_req` stuck at 1 in the prefetch's push condition (`prefetch.sv:322`) lets one read out in the first cycle of a drain request, after which the prefetch acknowledges with the read still to come; the bench never starts a drain in that cycle with no read outstanding. None is equivalent. `make directed-tests` (`tests/`, run by `make ci`) fails on each of them and passes on the RTL, but those tests are not part of the sign-off's count, which stays at 15 of 20 against 70%. The wrap test reaches p near 2^32 by a jump of p, on which the prefetch resynchronizes, and which the block's own resampler never makes.
- The region gates' enables are logic of the prefetch and the buffer in the far corner that settles at the gates beside the clock controller, so they lose the whole insertion delay; after the tree stage the worst missed setup by 0.474 ns (R26), and the later repairs closed them. The specification gives them no budget of their own.
- Enable faults planted in the gated RTL of R25 showed functions that the locked bench never checks, and that release 1.0's RTL has as well: the clear of the event drop counter, the flush of the sample FIFO's read pointer, the clear of the interpolator's bins-left count, the settings copy's enable and the end of a dropped burst in the writer. `make directed-tests` now checks each of them and fails on each planted fault, but those tests are not part of the sign-off's count. `tests/averager_tb.sv` drives the block through its ports: `COUNT_CLEAR` after records were dropped with the run ended, so that no drop meets the clear; two `rst_smp_n` pulses in mid-run, after which every bin written to DRAM must be the interpolation of the samples sent after the reset; `CTRL.enable` cleared at G = 3 while the resampler waits for samples inside a line, after which the open burst must be padded and sent; and `THRESH` written 20 cycles after an index edge while the revolution's first bin waits for samples, which only the next revolution may use. The read pointer's flush shows only where no sample leaves the FIFO as the flush starts, so the second reset follows a pause of the receiver and comes two or three lines before an index edge, where a sample from before the reset would reach the new run's first bins. At the ports, a wrong end of a dropped burst only delays read requests, for which the specification gives no bound, so `tests/bin_writer_tb.sv` checks the writer's done position itself, with the data port stalled until bursts drop and the bins paused after them. While a burst that follows dropped bursts is still being sent, the writer's done position stays just past the last burst before the dropped ones. The specification (Writing to DRAM) can be read as putting it past the dropped bursts at once; the RTL's position is the later one for the read-after-write interlock, so it holds back reads and never lets one through early. The test accepts any position between the two.
- Global routing leaves 4 crowded gcells after its repairs at placement seed 2 (9 and 4 at seeds 1 and 3 in trial builds, R27), where release 1.0's south-west table left 8 and the gated netlist there 21 to 4,296 (R26). The stage fails on more than 8. Detailed routing clears them.
- The bound that the functional and capture modes put on the paths between the chain ends and the scan ports is timed only by the timing ECO (`constraints/scan_ports.sdc`). The layout constraints of the earlier stages time the scan ports on scan_clk, which is exclusive with the functional clocks, so placement and the clock tree stage do not see those paths. Given to every stage, the bound raised the crowded gcells after global routing to 51 (R22), and a cure for that would be tried next. The worst setup path at ss, +0.072 ns from `u_smp_fifo.u_gate_sync.stage[1]`, the last register of chain 14, to `scan_out[14]`, is one of them (R28).
- Hold at ff is +0.074 ns in shift, from `u_smp_fifo.entry[667]` to `u_resampler.window_data[179]` on scan_clk, and +0.078 ns in func and capture, from `u_prefetch.ret_data_in[214]` to `u_prefetch.stage_data[726]` (R28; +0.043 ns in R23).
- The timing ECO sizes cells for setup on the slow-rule extraction at both corners, and does not repair hold after it. Sign-off judges hold after the ECO, and it passes in R23.
- The sign-off's rtl check does not prove every compare point, and rests the rest on 64 random runs of 20,000 cycles. In the release run R23 it proved 16,667 of 17,400 registers and rested 733 of 53,201 compare points, all in the resampler's multipliers and one event data bit, in a check of 1,437 s. A clean `make signoff` of commit 5334c8a, the same design, rested 120 of 53,201 with 17,280 registers proved. In release 1.1's release run R28 it proved 16,668 registers and rested 732, all in the resampler's curve terms, in 2,575 s. The count follows the time that the proof gets in each run, so it is quoted with its run.
- The idle-power figure counts no glitch power. `make signoff` takes its wires from the sign-off run's typical SPEF.
- Three mutants survive the bench in `signoff run --only mutants` (29 of 30 and 18 of 20 caught), and no short test can catch them. Mutant 96 (`threshold.sv:127`, decision valid stuck at 1) is equivalent: the threshold unit registers the event flag only for a valid bin, in the same stage and reset as the valid bit, and the event path reads the valid bit only together with that flag. Mutant 94 (`prefetch.sv:370`, beat half stuck at 1) keeps the second beat of a group whose first beat fell outside the keep window. No legal return shows it, because a group is requested inside the window and the window only moves forward until the group's second beat arrives. Mutant 16 (bit 29 of the 32-bit gap counter stuck at 0) shows only after 2^29 filler bins, at least 5.05 s of operation and hours of simulation, and no register presets the counter.
- Unreachable or very long branches found by the coverage review: the default arms of `cfg_regs.sv:369` and `rev_at_least` (`prefetch.sv:67`, `rev_buffer.sv:74`), the resync arms of `prefetch.sv:216`, the walk wrap at p = 2^32 and the 2^24-cycle idle time-out; they stay in the RTL.
- The synthesized count is 62,445 cells at CHANNELS = 4, the largest value that the specification accepts. The estimate of about 90,000 cells is not reached, and no logic is added to reach it. The specification's ceiling is 125,000 cells, twice the planned size as corrected to 62,458 cells (runs records R05 and R07).
- DRC runs with the SRAMs as black boxes and without density; no own check stands in for those parts.
- The scan-shift and four-state simulations run the kit's cell models without delays, and the four-state run has no traffic on any port. The capture pulses also run with the routed delays at each corner (`make capture-pulses-timed`), but with one fixed set of delays per corner and no on-chip variation, and a pulse narrower than a cell's delay is filtered by the models rather than shown.
- The flow's own timing reports extract with the platform's nominal rules at every corner, and the timing ECO repairs slew and setup on the slow rules. Sign-off extracts with the slow and fast rules, and its setup at ss was 0.04 ns above the ECO's nominal figure in R23. The clock report reads the sign-off run's SPEF of each corner, so it runs after the sign-off run. It fails on a loaded net that the SPEF leaves out, but does not prove that the SPEF was extracted from the same routing.
- The hand-off timing views carry no on-chip variation derate, since the model writer ignores derates, and leave out the block's exceptions with `-to` or `-through`; the chip applies its own derates. Their arcs through the SRAMs use the typical-only macro view at every corner and are estimates. The hand-off check reads only the GDS header.
- The idle-power fault runs only with `--release`, since `--only` cannot be combined with it.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | f208b57 | R23, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty build folder, then `make handoff` | SIGNOFF PASS, 31 checks, every own check passing, 19 hand-off views written and read back |
| 1.1 | bfe5ef4 | R28, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty build folder, then `make handoff` (record run R27 at dfc1704) | SIGNOFF PASS, 31 checks, every own check passing, 19 hand-off views written and read back; `power_mw` 251.7 mW |
