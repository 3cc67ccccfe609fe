# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

![Routed layout: the line table macro in the south-west, twelve buffer macros in three slot columns in the east, cell-free gaps between the columns carrying the write data, pins on the west, south and north edges](runs/routed_layout.png)

**Status: release 1.0, signed off.** The release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit f208b57 with an empty build folder (runs record R23), gave SIGNOFF PASS with 31 checks passing in the three modes (func, shift, capture) at the slow, typical and fast corners, the release bars and the idle-power fault included, and every own check passed on the same build. `make handoff` wrote and read back every view from that build. The RTL is frozen and the outline is fixed from its cell area. The picture is the routed layout of R23 (`scripts/layout_image.tcl`, supply nets not drawn).

**Release 1.1, in progress: full-load power.** The sign-off configuration holds the goal of at most 280 mW of full-load power (`power_mw`, 306.4 mW in R23), which `signoff/pending` lists as open on this build. The build of this commit is release 1.0's design. Release 1.1's design is on the branch `r11`: leaf clock gates in the units, the far corner's gates at the root of the tree and the table macro in the north-west corner (runs records R24 to R27). Its record run at commit dfc1704 (R27) gave `power_mw` 251.7 mW, 29 sign-off checks passing and one fault that could not run, since fixed (`--only faults` 9 of 9), and every own check of `make signoff` passing. It is not on main because the project's equivalence proof of its routed netlist, which CI runs, ends inconclusive: the clock tree stage's copies of the leaf gates find no partner in the reference. The release run of 1.1 has not been made.

## Targets and results

Figures come from the release run at commit `f208b57` (runs record R23) unless the row names another source. The design is one flat level, so the sign-off timing is the flat timing of the whole block.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C | setup +0.195 ns (func, capture) and recovery +0.181 ns (func), +5.545 ns (shift) at ss; hold +0.043 ns at ff (shift), +0.090 ns (func, capture); sign-off slack passes in all 9 mode-corner pairs; the slack of the SRAM read-data and write paths is an estimate, on the SRAMs' typical-only timing view | R23 sign-off |
| Cells | at most 125,000, twice the corrected planned size of 62,458 at CHANNELS = 4 | 62,445 after synthesis, 79,554 placed with tree, repair, taps and diodes | R23 sign-off |
| Sustained rate | 999 bins per 1,000 core cycles | 1,000 | R23 sign-off bench, `test=workload` |
| Decision latency | at most 8 core cycles | 7 core cycles for every bin: the RTL assertion in `latency_check` holds, and all 2,321 checked event records are offered exactly 7 cycles after their burst's write request | `make bench BENCH_TEST=workload` (bench `test=workload,seed=1`) |
| Die | under 7 mm2, frozen at RTL freeze as at most 5,955,000 um2 (2,987.46 x 1,993.32 um); at most 1.5:1 | 2987.46 x 1993.32 um, 5,954,964 um2, 1.499:1 | R23 sign-off |
| Utilization at the floorplan | 55% | 54.9% | R19 `make check-floorplan` |
| Macro area | at least 3.698 mm2 | 3.699 mm2 (13 macros) | R23 sign-off |
| Scan | 16 chains of at most 1,200 | 16 chains, 17,386 scan flip-flops, longest 1,152; shift simulation of every chain on the routed netlist passes | R23 `make scan-shift` |
| Routing | no overflow, no router violation | 8 crowded gcells after global routing (open), 0 router and 0 antenna violations after detailed routing | R23 |
| Clock insertion delay, skew | 4.5 ns, 0.6 ns per domain | 4.469 ns, 0.503 ns (clk_core, func and capture, ss) on the sign-off run's SPEF; every mode and corner within; the macro clock pins among the sinks are estimates, on the SRAMs' typical view | `make clock-report` on the R23 build, as the report reads the sign-off extraction since commit 0d34538 (4.271 ns and 0.485 ns by the nominal rules in R23) |
| Clock slew | the specification's 150 ps at tt | 136 ps worst, at `u_event_out.evt_data[14]`; no pin over | R23 sign-off clocks |
| Idle power ratio | at most 12% | 10.5% (23.03 of 218.57 mW, typical SPEF); the planted idle-power fault fails the check | R23 `make idle-power`, sign-off faults |
| Static IR drop | 3% per rail | 0.89% (16.0 mV) on VDD, 0.61% on VSS; estimate, since the SRAMs' power comes from their typical view with 6 mW per macro added | R23 sign-off |
| Grid current density | the technology LEF's DC limits | worst 0.715 of the limit, every wire and via within | R23 `make grid-current` |
| Capture pulses | two per controller per capture, none in shift | 50 sequences on the routed netlist: exactly two each, none in shift, without delays and with the routed delays at ss, tt and ff | R23 `make capture-pulses`, `make capture-pulses-timed` |
| Control outputs after reset | never unknown | 10 outputs known in every sample after each reset | R23 `make four-state` |
| SRAM read-data hold | no negative margin | +0.240 ns worst; estimate, on the SRAMs' typical-only timing view | R23 `make sram-read-hold` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | R23 sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | R23 sign-off |
| Own checks seen to fail | each on a damaged input | 10 of 10 planted faults caught, the idle-power fault at release included | R23 sign-off faults |
| DRC, LVS | clean | clean (the SRAMs taken as black boxes, density not checked) | R23 sign-off |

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
| `make equivalence` | the routed netlist proved equal to the RTL |
| `make ci` | the CI checks, which `.ci/run` runs |

Each layout stage saves its database in `build/flow/` and runs again only when the content of its inputs changes. Link `build/` to a folder outside the checkout if you want results to survive a new checkout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`, the flow at full size through detailed routing and the timing ECO (failing on a router or antenna violation, and on negative routed slack that `signoff/pending` does not list), `signoff run --early` on the placed design, the floorplan check and the equivalence proof of the routed netlist against the RTL, and ends with a line of passed and failed checks. A rehearsal of `.ci/run` in a fresh clone of the release commit f208b57 with an empty HOME took 21 minutes beside the release run R23 (7 passed, 0 failed).

The RTL is frozen. After the freeze, every RTL change cites a report, a review finding or a failing test.

## Documents

- `doc/specification.rst`: function, number formats, clocking, test modes, resets and floorplan
- `doc/interface.rst`: ports, handshakes, DRAM ordering, event record, register map and collision outcomes
- `doc/integration.rst`: views, clocks, supplies, DRAM controller requirements and the clock controller programming notes
- `doc/design_review.rst`: the review's failing cases, their fixes and the test or run that covers each
- `runs/`: the table of runs (`runs/index.rst`) and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step

## Open items

- The goal of release 1.1, at most 280 mW of full-load power, is open on this build (`signoff/pending`). The design on the branch `r11` meets it (251.7 mW in R27) and every other target of release 1.0 but the project's equivalence proof of its routed netlist, which ends inconclusive with the clock tree stage's copies of the leaf gates (R27); that proof, the merge and the release run of 1.1 come next. R25 and R26 record the first two attempts, with the table macro in the south-west, where 18 trial layouts of the gated netlist left 21 to 4,296 crowded gcells after global routing.
- Enable faults planted in the gated RTL of R25 showed functions that the bench never checks, and that release 1.0's RTL has as well: the clear of the event drop counter, the flush of the sample FIFO's read pointer, the clear of the interpolator's bins-left count, the settings copy's enable and the end of a dropped burst in the writer. The bench is locked, so these rest on the equivalence proof.
- Global routing leaves 8 crowded gcells, each one track over, six where the row gap above slot 1's lowest macro opens into the column gap west of it and two in the row gap under slot 1's top macro (R22). The stage fails on more than that count, and the goal of none is not met. Detailed routing clears them.
- The bound that the functional and capture modes put on the paths between the chain ends and the scan ports is timed only by the timing ECO (`constraints/scan_ports.sdc`). The layout constraints of the earlier stages time the scan ports on scan_clk, which is exclusive with the functional clocks, so placement and the clock tree stage do not see those paths. Given to every stage, the bound raised the crowded gcells after global routing to 51 (R22), and a cure for that would be tried next. The worst setup path at ss, +0.195 ns from `u_event_out.storage[23][17]`, the last register of chain 1, to `scan_out[1]`, is one of them.
- Hold at ff is +0.043 ns in shift, from the tester-driven `axi_rready` to `u_cfg_regs.axi_rvalid` (R23), against +0.083 ns in R17. A hold margin of its own for the tester-driven ports in the flow's hold repair would be tried next. In func and capture hold is +0.090 ns, into the scan input of the table's read capture register `u_corr_table.tbl_rdata[22]`.
- The timing ECO sizes cells for setup on the slow-rule extraction at both corners, and does not repair hold after it. Sign-off judges hold after the ECO, and it passes in R23.
- The sign-off's rtl check does not prove every compare point, and rests the rest on 64 random runs of 20,000 cycles. In the release run R23 it proved 16,667 of 17,400 registers and rested 733 of 53,201 compare points, all in the resampler's multipliers and one event data bit, in a check of 1,437 s. A clean `make signoff` of commit 5334c8a, the same design, rested 120 of 53,201 with 17,280 registers proved. The count follows the time that the proof gets in each run, so it is quoted with its run.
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
