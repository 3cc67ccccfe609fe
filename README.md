# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

![Routed layout: the line table macro in the south-west corner, twelve buffer macros in three slot columns in the east, cell-free gaps between the columns carrying the write data, the logic in the west strip above the table and along the south band, the event and AXI pins on the west part of the north edge, the DRAM pins on the south edge, and the encoder, sample and clock pins on the west edge](runs/routed_layout.png)

**Status: release 1.6, signed off by its record run R42 at commit edeb5c3 with SIGNOFF PASS; one target of the floorplan is missed and listed open.** R42, `make signoff SIGNOFF_FLAGS=--record`, rebuilt every stage from synthesis and gave SIGNOFF PASS with 31 checks, the lock check among them, and every own check passed on its build. Release 1.6 has no recorded release run, and its hand-off views have not yet been written and read back by a recorded run. Release 1.6 gives every revolution its own settings copy in one of 17 rows of the register file, so a revolution whose index line waits in the line queue, or one of several waiting skipped index edges, is decided with its own grid, weights, thresholds and baseline shift (directed tests settings-index-line and settings-waiting-marks at two grids, which fail on release 1.5). The rows' 5,780 flip-flops put the floorplan at 58.5% against the specification's 55% starting utilization in the frozen outline, which is listed in `signoff/pending` (open items). The picture is R42's routed layout (`scripts/layout_image.tcl`, supply nets not drawn). The specification, the interface specification, the integration guide, the design review and the open items are in `doc/`, the runs records in `runs/` (table in `runs/index.rst`), and the tools and their versions in `tools/README.rst`.

## Targets and results

Figures come from the record run R42 at commit edeb5c3 and the own checks on its build, and the seeds 2 and 3 from builds of the same commit read at global routing (runs record R42). Release 1.5's figures are in runs record R39.

| Target | Limit | Measured |
|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C, in func, shift and capture | setup +0.320 ns at ss (func and capture), from the prefetch's group stage to a slot 3 macro address; hold +0.083 ns at ff (func and capture), from `adc_data[34]` to its pin register; sign-off slack passes in all 9 mode-corner pairs, with the SRAM paths estimated on their typical-only view |
| Power over the workload | the project's goal of 280 mW (`power_mw`) | 258.1 mW at tt, the average over the testbench's whole workload with its activity, spares counted, SRAMs 142.7 mW of it by their typical view and the 6 mW each that the specification assumes; the sustained window alone has 163.77 mW of standard cells (idle power row) |
| Idle power ratio | at most 12% | 10.5% (17.28 of 163.77 mW, typical SPEF, `make idle-power`) |
| Port budgets | the limits' 4.2 ns for `evt_*`, 7.5 ns for `axi_*`, 4.5 ns for `adc_*`, 4.2 ns for `enc_*`, 5.1 ns for `dram_*` | met in every mode and corner (the sign-off's slack check) |
| Pins and outline | release 1.2's, for pin compatibility; the interface specification's pin edge table | the sign-off's frozen check finds release 1.2's 706 pins, their order and the outline unchanged; 704 signal pins on their edges (`make pin-edges`) |
| Spare cells | groups within 150 um of every cell, inputs tied, outputs open, about 1 to 2% of the cells | 101 groups of 16, 1,616 cells, 1.71% of the 94,270 cells of the function, farthest cell 148.9 um from a group (`make spare-cells`) |
| Cells | at most 125,000 | 72,013 after synthesis; 71,545 by the sign-off's count, buffers and ties aside |
| Sustained rate, decision latency | 999 bins per 1,000 core cycles; at most 8 core cycles | 1,000 bins per 1,000 cycles; 7 cycles for every bin (bench and RTL assertion) |
| Die | at most 5,955,000 um2 (2,987.46 x 1,993.32 um, frozen), at most 1.5:1 | 5,954,964 um2, 1.499:1 |
| Utilization | the specification's 55% at the floorplan, in the frozen outline | 58.5%, missed and listed open: the settings copy rows add about 134,500 um2, and no storage cell of the kit holds them within 55% (runs record R41) |
| Routing at three draws | at most 8 crowded gcells after global routing, setup not negative, at each of placement seeds 1 to 3; no router violation | 2 crowded gcells at the committed seed 1, but 10 and 38 at seeds 2 and 3, so the target is missed (open); 0 router and 0 antenna violations |
| Clock insertion, skew | 4.5 ns and 0.6 ns per domain, at each of seeds 1 to 3 at the tree stage; the sign-off SPEF within the limits | sign-off: clk_core 4.375 ns and 0.512 ns at ss, every mode and corner within the limits (`make clock-report`); the tree stage gives 4.494, 4.626 and 4.450 ns at seeds 1 to 3, so seed 2 misses |
| Clock slew | the specification's 150 ps at tt | 136.2 ps worst, no pin over |
| Static IR drop, grid current | 3% per rail; the technology LEF's DC limits | 0.50% (8.95 mV) on VSS, estimates with 6 mW per SRAM; worst 0.556 of the DC limit (`make grid-current`) |
| Scan | 16 chains of at most 1,200 | 16 chains, 17,549 scan flip-flops, longest 1,191, shift simulation of every chain on the routed netlist passing; the 5,780 flip-flops of the settings copy rows are on no chain (open items) |
| Capture pulses, reset states | two pulses per controller per capture, none in shift; control outputs never unknown | 50 sequences without delays at the controllers, and with the routed delays at ss, tt and ff at 10 leaf clock pins, 4 of them behind two gates in series; 10 outputs known in every sample |
| SRAM read-data hold | no negative margin | +0.082 ns worst (func at slow), an estimate on the SRAMs' typical view (`make sram-read-hold`) |
| Equivalence | the routed netlist equal to the RTL | proved in two steps, the synthesized netlist against the RTL and the routed netlist against the synthesized netlist (`make equivalence`) |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 97.9% of lines, 95.7% of branches; 27 of 30 and 14 of 20 caught |
| Own checks seen to fail | each on a damaged input | 12 of 12 planted faults caught in R42, the spare-cell, capture-leaf and pin-edge faults among them; the idle-power fault runs only with `--release` |
| DRC, LVS | clean | clean (the SRAMs as black boxes, density not checked) |

## Building

The build needs the machine's EDA installation: the sky130A PDK with its SRAM macros under `$PDK_ROOT`, the layout flow under `$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names, KLayout's Python module, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesized netlist, floorplan with grid, pins and scan flip-flops, placed design with spare cells and 16 scan chains |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, global and detailed routing, timing ECO with hold repair, fill, merged GDS and a picture of the layout |
| `make signoff` | the whole build, `signoff run` in every mode and corner, then the own checks: `pin-edges`, `spare-cells`, `clock-report`, `scan-shift`, `four-state`, `capture-pulses`, `capture-pulses-timed`, `idle-power`, `sram-read-hold`, `grid-current` |
| `make handoff` | the integration views in `build/handoff/`, after `make signoff` |
| `make early`, `make check-floorplan`, `make pin-edges`, `make spare-cells` | `signoff run --early`, the floorplan and scan targets, the pin edges and the spare cell groups, on the placed design |
| `make equivalence`, `make directed-tests` | the two equivalence proofs, and the directed tests beside the testbench |
| `make congestion-image`, `make spare-map`, `make power-breakdown` | pictures of the crowded gcells after global routing and of the spare groups, and standard-cell power by unit and class |
| `make ci` | the CI checks, which `.ci/run` runs |

Each layout stage saves its database in `build/flow/` and runs again only when the content of its inputs changes. Link `build/` to a folder outside the checkout if you want results to survive a new checkout. `PLACE_SEED` in the environment overrides the committed placement seed, for trials.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`, `make directed-tests`, the flow through the timing ECO (failing on a router or antenna violation, on a hold miss left by the ECO, and on negative routed slack), the pin-edge and spare-cell checks and `signoff run --early` on the placed design, the floorplan check and the equivalence proofs, and ends with a line of passed and failed checks. A rehearsal of `.ci/run` in a fresh clone of edeb5c3 with an empty home passed 10 of 10 checks in about 1,830 s, the floorplan check with its utilization item open.

The RTL is frozen. After the freeze, every RTL change cites a report, a review finding or a failing test.

## Releases

| Release | Commit | Run | Verdict and use |
|---|---|---|---|
| 1.0 | f208b57 | R23, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone, then `make handoff` | SIGNOFF PASS, 31 checks; `power_mw` 306.4 mW; the `evt_*` and `axi_*` pins on the north edge, with the clocks and resets |
| 1.1 | bfe5ef4 | R28, the same (record run R27) | SIGNOFF PASS, 31 checks; `power_mw` 251.7 mW; the `evt_*` and `axi_*` pins, with the core and cfg clocks and resets, on the west edge, against the requirements' interfaces, so it is not for integration and 1.2 replaces it |
| 1.2 | e9c55c5 | R30, the same (record run R29) | SIGNOFF PASS, 31 checks; `power_mw` 256.2 mW; the `evt_*` and `axi_*` pins on the north edge at release 1.0's places, the core and cfg clocks and resets on the west edge; replaces 1.1 for integration |
| 1.3 | 143864e | R33, the same (record run R32) | SIGNOFF PASS, 31 checks; `power_mw` 255.0 mW; release 1.2's pins and outline, 100 spare cell groups, the slot columns 10 um further east; pin-compatible with 1.2, and replaced by 1.4 for its six port faults |
| 1.4 | 8aea90c | R38, the same (record of the figures R37) | SIGNOFF PASS, 32 checks; `power_mw` 253.4 mW; the six port-fault mends, placement seed 3, the ECO's skew step; release 1.2's pins and outline; pin-compatible with 1.3 and replaces it; 1.5 mends its skipped lines |
| 1.5 | 3e13c65 | record run R39 at f03cd6f; no release run | SIGNOFF PASS, 31 checks; `power_mw` 257.4 mW; the skipped-line mends and 16 marks of skipped index edges; release 1.4's floorplan, seed, pins and outline; pin-compatible with 1.4; behind a long encoder line a revolution can take a later revolution's settings, so 1.6 replaces it |
| 1.6 | this commit | record run R42 at edeb5c3; no release run | SIGNOFF PASS, 31 checks; `power_mw` 258.1 mW; 17 settings copy rows, one per revolution copied before its first bin is decided; placement seed 1, the sample FIFO's clock leaves of at most 20 registers, buffers at macro inputs for the open antenna check; release 1.2's pins and outline; pin-compatible with 1.5 and replaces it; utilization 58.5% against 55% (open) |

Each release builds from its commit.

## Open items

Each has its detail in `doc/open_items.rst`.

- The floorplan holds 58.5% against the specification's 55% starting utilization, because of the settings copy rows in the frozen outline; it is listed in `signoff/pending`, and the rows' 5,780 flip-flops are on no scan chain.
- Routing depends on the placement draw: with release 1.6's settings, seeds 1, 2 and 3 leave 2, 10 and 38 crowded gcells after global routing, and seed 2 gives 4.626 ns at the tree stage (R42); release 1.4's RTL routed at seed 3 only (R34).
- Nine mutants survive the locked bench (27 of 30 and 14 of 20 caught). The directed tests, which the sign-off does not count, catch mutants 5, 10 and 101; mutant 97 is equivalent, no legal return shows mutant 96, mutants 90 and 17 need 2^32 bins and 2^29 gap bins, and mutants 93 and 109 in the interpolator's skipped-line leads pass every test.
- After a long stop of the encoder, skipped lines drain only through the spare bin rate, so filler bins can run for revolutions (2.6 after a 3,000-sample stop at G = 2); up to 16 skipped index edges can wait, and no test fills all 17 settings copy rows.
- The lower lag bound, the window's 4-cycle drop guard and a register reset at the run-start edge are argued, not tested; grid-change-staging, idle-edge and sticky-clear-collision read internal signals.
- Five functions that the locked bench never checks are covered only by the directed tests, and the writer's done position after dropped bursts is checked only between its two possible values.
- The capture bench on the RTL (`make capture-pulses-rtl`) fails on the sample FIFO's count assertion; no check runs it.
- The bound on the paths between the chain ends and the scan ports is timed only by the timing ECO, and the ECO reads hold only in the layout's constraints.
- The region gates' enables have no budget of their own.
- The sign-off's rtl check rests some compare points on random runs.
- DRC runs with the SRAMs as black boxes and without density.
- The netlist simulations run without delays, or with one fixed set of delays per corner.
- The idle-power figure counts no glitch power, and its fault runs only with `--release`.
- The hand-off timing views carry no on-chip variation derate and leave out the block's exceptions.
- The design has about 72,000 cells against the estimate of 90,000, and a few unreachable branches stay in the RTL.
