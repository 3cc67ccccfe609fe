# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

![Routed layout: the line table macro in the south-west corner, twelve buffer macros in three slot columns in the east, cell-free gaps between the columns carrying the write data, the logic in the west strip above the table and along the south band, the event and AXI pins on the west part of the north edge, the DRAM pins on the south edge, and the encoder, sample and clock pins on the west edge](runs/routed_layout.png)

**Status: release 1.5, at commit 3e13c65, signed off by its record run R39; no release run was made.** R39, `make signoff SIGNOFF_FLAGS=--record` on commit f03cd6f, whose build inputs 3e13c65 keeps, gave SIGNOFF PASS with 31 checks, the lock check among them, and every own check passed on its build. The release-only checks (the idle-power fault and the record comparison in a fresh clone) were not run. Release 1.5 mends the interpolator's skipped lines: skipping ends at the first edge that finds no skipped line waiting, and every skipped index edge keeps its mark (directed tests skip-drain and skip-index-marks, which fail on release 1.4). It is laid out again from the new RTL on release 1.4's floorplan, seed and pins. Behind a long encoder line it can still decide a revolution with a later revolution's settings (open items). The picture is the routed layout of release 1.4's build (R38, `scripts/layout_image.tcl`, supply nets not drawn); none was drawn of R39's. The specification, the interface specification, the integration guide, the design review and the open items are in `doc/`, the runs records in `runs/` (table in `runs/index.rst`), and the tools and their versions in `tools/README.rst`.

## Targets and results

Figures come from the record run R39 at commit f03cd6f and the own checks on its build, and the seeds 1 and 2 from the trials of R34 on release 1.4's RTL. Release 1.4's are in runs record R38.

| Target | Limit | Measured |
|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C, in func, shift and capture | setup +0.316 ns at ss (func and capture), inside the resampler's curve terms; hold +0.042 ns at ff (shift), from `enc_index` to its pin register; sign-off slack passes in all 9 mode-corner pairs, with the SRAM paths estimated on their typical-only view |
| Power over the workload | the project's goal of 280 mW (`power_mw`) | 257.4 mW at tt, the average over the testbench's whole workload with its activity, spares counted, SRAMs 142.7 mW of it by their typical view; the sustained window alone has 162.41 mW of standard cells (idle power row) |
| Idle power ratio | at most 12% | 10.0% (16.24 of 162.41 mW, typical SPEF, `make idle-power`) |
| Port budgets | the limits' 4.2 ns for `evt_*`, 7.5 ns for `axi_*`, 4.5 ns for `adc_*`, 4.2 ns for `enc_*`, 5.1 ns for `dram_*` | met in every mode and corner (the sign-off's slack check) |
| Pins and outline | release 1.2's, for pin compatibility; the interface specification's pin edge table | the sign-off's frozen check finds release 1.2's 706 pins, their order and the outline unchanged; 704 signal pins on their edges (`make pin-edges`) |
| Spare cells | groups within 150 um of every cell, inputs tied, outputs open, about 1 to 2% of the cells | 100 groups of 16, 1,600 cells, 1.92% of the 83,302 cells of the function, farthest cell 147.4 um from a group (`make spare-cells`) |
| Cells | at most 125,000 | 62,752 after synthesis |
| Sustained rate, decision latency | 999 bins per 1,000 core cycles; at most 8 core cycles | 1,000 bins per 1,000 cycles; 7 cycles for every bin (bench and RTL assertion) |
| Die | at most 5,955,000 um2 (2,987.46 x 1,993.32 um, frozen), at most 1.5:1 | 5,954,964 um2, 1.499:1, 48.8% utilization at the floorplan |
| Routing at three draws | at most 8 crowded gcells after global routing, setup not negative, at each of placement seeds 1 to 3; no router violation | 8 crowded gcells at the committed seed 3, at the limit; seeds 1 and 2 not tried on this RTL, and on release 1.4's RTL they left 259 and 12 (R34), so the target is missed (open, release 1.3 met it); 0 router and 0 antenna violations |
| Clock insertion, skew | 4.5 ns and 0.6 ns per domain, at each of seeds 1 to 3 at the tree stage; the sign-off SPEF within the limits | sign-off: clk_core 4.401 ns and 0.536 ns at ss at seed 3, every mode and corner within the limits (`make clock-report`); the tree stage at seeds 1 and 2 not tried on this RTL |
| Clock slew | the specification's 150 ps at tt | 145.6 ps worst, no pin over |
| Static IR drop, grid current | 3% per rail; the technology LEF's DC limits | 0.49% (8.78 mV) on VSS, estimates with 6 mW per SRAM; worst 0.554 of the DC limit (`make grid-current`) |
| Scan | 16 chains of at most 1,200 | 16 chains, 18,149 scan flip-flops, longest 1,190, shift simulation of every chain on the routed netlist passing |
| Capture pulses, reset states | two pulses per controller per capture, none in shift; control outputs never unknown | 50 sequences without delays at the controllers, and with the routed delays at ss, tt and ff at 10 leaf clock pins, 4 of them behind two gates in series, with macro words that the chain load left unknown refilled (R35); 10 outputs known in every sample |
| SRAM read-data hold | no negative margin | +0.089 ns worst (func at slow), an estimate on the SRAMs' typical view (`make sram-read-hold`) |
| Equivalence | the routed netlist equal to the RTL | proved in two steps, the synthesized netlist against the RTL and the routed netlist against the synthesized netlist (`make equivalence`) |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 97.2% of lines, 95.0% of branches; 26 of 30 and 14 of 20 caught |
| Own checks seen to fail | each on a damaged input | 12 of 12 planted faults caught in R39, the spare-cell, capture-leaf and pin-edge faults among them; the idle-power fault runs only with `--release` and was not run on this layout |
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

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`, `make directed-tests`, the flow through the timing ECO (failing on a router or antenna violation, on a hold miss left by the ECO, and on negative routed slack), the pin-edge and spare-cell checks and `signoff run --early` on the placed design, the floorplan check and the equivalence proofs, and ends with a line of passed and failed checks. CI passed on commit 02eda61, whose build inputs equal 3e13c65's, in 1,526 s.

The RTL is frozen. After the freeze, every RTL change cites a report, a review finding or a failing test.

## Releases

| Release | Commit | Run | Verdict and use |
|---|---|---|---|
| 1.0 | f208b57 | R23, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone, then `make handoff` | SIGNOFF PASS, 31 checks; `power_mw` 306.4 mW; the `evt_*` and `axi_*` pins on the north edge, with the clocks and resets |
| 1.1 | bfe5ef4 | R28, the same (record run R27) | SIGNOFF PASS, 31 checks; `power_mw` 251.7 mW; the `evt_*` and `axi_*` pins, with the core and cfg clocks and resets, on the west edge, against the requirements' interfaces, so it is not for integration and 1.2 replaces it |
| 1.2 | e9c55c5 | R30, the same (record run R29) | SIGNOFF PASS, 31 checks; `power_mw` 256.2 mW; the `evt_*` and `axi_*` pins on the north edge at release 1.0's places, the core and cfg clocks and resets on the west edge; replaces 1.1 for integration |
| 1.3 | 143864e | R33, the same (record run R32) | SIGNOFF PASS, 31 checks; `power_mw` 255.0 mW; release 1.2's pins and outline, 100 spare cell groups, the slot columns 10 um further east; pin-compatible with 1.2, and replaced by 1.4 for its six port faults |
| 1.4 | 8aea90c | R38, the same (record of the figures R37) | SIGNOFF PASS, 32 checks; `power_mw` 253.4 mW; the six port-fault mends, placement seed 3, the ECO's skew step; release 1.2's pins and outline; pin-compatible with 1.3 and replaces it; 1.5 mends its skipped lines |
| 1.5 | 3e13c65 | record run R39 at f03cd6f; no release run | SIGNOFF PASS, 31 checks; `power_mw` 257.4 mW; the skipped-line mends and 16 marks of skipped index edges; release 1.4's floorplan, seed, pins and outline; pin-compatible with 1.4; behind a long encoder line a revolution can take a later revolution's settings |

Each release builds from its commit.

## Open items

Each has its detail in `doc/open_items.rst`.

- Routing depends on the placement draw: release 1.4's RTL routed at seed 3 only, since at seed 1 the selects of slot 2's read data land in slot 1's write channel (R34); release 1.5 was laid out at seed 3 alone and leaves 8 crowded gcells, at the limit.
- Eight mutants survive the locked bench (26 of 30 and 14 of 20 caught); the directed tests catch three of them (10, 15 and 101) but are not counted, and mutants 93 and 108 in the interpolator's skipped-line leads pass every test.
- After a long stop of the encoder, skipped lines drain only through the spare bin rate, so filler bins can run for revolutions (2.6 after a 3,000-sample stop at G = 2); up to 16 skipped index edges can wait. A revolution whose index line waits in the line queue while the next index edge is copied takes that later copy, and so do the revolutions between the oldest and the newest where three or more skipped index edges wait.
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
- The design has about 63,000 cells against the estimate of 90,000, and a few unreachable branches stay in the RTL.
