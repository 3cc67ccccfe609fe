# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

![Routed layout: the line table macro in the south-west corner, twelve buffer macros in three slot columns in the east, cell-free gaps between the columns carrying the write data, the logic in the west strip above the table and along the south band, the event and AXI pins on the west part of the north edge, the DRAM pins on the south edge, and the encoder, sample and clock pins on the west edge](runs/routed_layout.png)

**Status: release 1.4 is made from this commit, and release 1.3 (commit 143864e) stays signed off until it passes.** Release 1.4 mends six faults at the ports of release 1.3 (runs record R34) and lays the block out again at placement seed 3, with a timing ECO that sizes setup paths up to 0.2 ns and delays clk_core's earliest leaf nets (runs records R35 to R37). Its figures are recorded in `runs/signoff.csv` by R37. The figures below are release 1.3's until the release run of 1.4 has passed. The specification, the interface specification, the integration guide, the design review and the open items are in `doc/`, the runs records in `runs/` (table in `runs/index.rst`), and the tools and their versions in `tools/README.rst`.

## Targets and results

Figures come from the release run R33 at commit 143864e and the own checks on its build, and the three seeds from the trials of R31. Release 1.2's are in runs record R30.

| Target | Limit | Measured |
|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C, in func, shift and capture | setup +0.046 ns at ss (func, capture), from `dram_wr_dat_ready` to the writer's FIFO read pointer; hold +0.086 ns at ff (func, capture, shift); sign-off slack passes in all 9 mode-corner pairs, with the SRAM paths estimated on their typical-only view |
| Power over the workload | the project's goal of 280 mW (`power_mw`) | 255.0 mW at tt, the average over the testbench's whole workload with its activity, spares counted: standard cells 112.2 mW over the workload (sequential 40.3, combinational 32.0, clock 39.9), SRAMs 142.7 mW by their typical view and 6 mW each; the sustained window alone has 159.97 mW of standard cells (idle power row) |
| Idle power ratio | at most 12% | 9.7% (15.47 of 159.97 mW, typical SPEF, `make idle-power`) |
| Port budgets | the limits' 4.2 ns for `evt_*`, 7.5 ns for `axi_*`, 4.5 ns for `adc_*`, 4.2 ns for `enc_*`, 5.1 ns for `dram_*` | met in every mode and corner; at ss the least slack is +0.046 ns into `dram_wr_dat_ready` and +0.251 ns into `evt_ready`, from the sign-off's endpoint slacks |
| Pins and outline | release 1.2's, for pin compatibility; the interface specification's pin edge table | the sign-off's frozen check finds release 1.2's 706 pins, their order and the outline unchanged; 704 signal pins on their edges (`make pin-edges`) |
| Spare cells | groups within 150 um of every cell, inputs tied, outputs open, about 1 to 2% of the cells | 100 groups of 16, 1,600 cells, 1.93% of the standard cells without taps and fill, farthest cell 147.0 um from a group (`make spare-cells`) |
| Cells | at most 125,000 | 60,913 after synthesis, 82,854 placed with tree, repair, taps, diodes and spares |
| Sustained rate, decision latency | 999 bins per 1,000 core cycles; at most 8 core cycles | 1,000 bins per 1,000 cycles; 7 cycles for every bin (bench and RTL assertion) |
| Die | at most 5,955,000 um2 (2,987.46 x 1,993.32 um, frozen), at most 1.5:1 | 5,954,964 um2, 1.499:1, 48.8% utilization at the floorplan |
| Routing at three draws | at most 8 crowded gcells after global routing, setup not negative, at each of placement seeds 1 to 3; no router violation | 4, 3 and 5 crowded gcells, setup +0.085, +0.231 and +0.417 ns after global routing (R31); 0 router and 0 antenna violations at the committed seed 1 |
| Clock insertion, skew | 4.5 ns and 0.6 ns per domain, at each of seeds 1 to 3 at the tree stage; at most release 1.2's 4.401 ns on the sign-off SPEF | tree stage: clk_core 4.479, 4.518 and 4.531 ns at seeds 1 to 3, skew 0.37 to 0.38 ns, so two seeds miss (open); sign-off: clk_core 4.439 ns and 0.587 ns at ss at seed 1, every mode and corner within the limits (`make clock-report`) |
| Clock slew | the specification's 150 ps at tt | 139 ps worst, no pin over |
| Static IR drop, grid current | 3% per rail; the technology LEF's DC limits | 0.46% (8.34 mV) on VDD, estimates with 6 mW per SRAM; worst 0.550 of the DC limit (`make grid-current`) |
| Scan | 16 chains of at most 1,200 | 16 chains, 17,386 scan flip-flops, longest 1,152, shift simulation of every chain on the routed netlist passing |
| Capture pulses, reset states | two pulses per controller per capture, none in shift; control outputs never unknown | 50 sequences without delays at the controllers, and with the routed delays at ss, tt and ff at 10 leaf clock pins, 4 of them behind two gates in series; 10 outputs known in every sample |
| SRAM read-data hold | no negative margin | +0.137 ns worst (func at ss), an estimate on the SRAMs' typical view (`make sram-read-hold`) |
| Equivalence | the routed netlist equal to the RTL | proved in two steps, the synthesized netlist against the RTL and the routed netlist against the synthesized netlist (`make equivalence`) |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 99.3% of lines, 98.0% of branches; 29 of 30 and 15 of 20 caught |
| Own checks seen to fail | each on a damaged input | 13 of 13 planted faults caught, the spare-cell, capture-leaf, pin-edge and idle-power faults among them |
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

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`, `make directed-tests`, the flow through the timing ECO (failing on a router or antenna violation, on a hold miss left by the ECO, and on negative routed slack), the pin-edge and spare-cell checks and `signoff run --early` on the placed design, the floorplan check and the equivalence proofs, and ends with a line of passed and failed checks. A rehearsal of `.ci/run` in a fresh clone of the release commit 143864e with an empty HOME passed 10 checks and failed none in 31 minutes, beside the release run.

The RTL is frozen. After the freeze, every RTL change cites a report, a review finding or a failing test.

## Releases

| Release | Commit | Run | Verdict and use |
|---|---|---|---|
| 1.0 | f208b57 | R23, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone, then `make handoff` | SIGNOFF PASS, 31 checks; `power_mw` 306.4 mW; the `evt_*` and `axi_*` pins on the north edge, with the clocks and resets |
| 1.1 | bfe5ef4 | R28, the same (record run R27) | SIGNOFF PASS, 31 checks; `power_mw` 251.7 mW; the `evt_*` and `axi_*` pins, with the core and cfg clocks and resets, on the west edge, against the requirements' interfaces, so it is not for integration and 1.2 replaces it |
| 1.2 | e9c55c5 | R30, the same (record run R29) | SIGNOFF PASS, 31 checks; `power_mw` 256.2 mW; the `evt_*` and `axi_*` pins on the north edge at release 1.0's places, the core and cfg clocks and resets on the west edge; replaces 1.1 for integration |
| 1.3 | 143864e | R33, the same (record run R32) | SIGNOFF PASS, 31 checks; `power_mw` 255.0 mW; release 1.2's pins and outline, 100 spare cell groups, the slot columns 10 um further east; pin-compatible with 1.2 and replaces it |

Each release builds from its commit.

## Open items

Each has its detail in `doc/open_items.rst`.

- Clock insertion depends on the placement draw: clk_core's latest leaf at the tree stage is 4.479, 4.518 and 4.531 ns at seeds 1 to 3, over 4.5 ns at two, set by the writer's FIFO in the south band (R31).
- Six mutants survive the locked bench (29 of 30 and 15 of 20 caught); the directed tests catch the three of the gated RTL but are not counted.
- Five functions that the locked bench never checks are covered only by the directed tests, and the writer's done position after dropped bursts is checked only between its two possible values.
- The capture bench on the RTL (`make capture-pulses-rtl`) fails on the sample FIFO's count assertion; no check runs it.
- The bound on the paths between the chain ends and the scan ports is timed only by the timing ECO, and the ECO reads hold only in the layout's constraints.
- The region gates' enables have no budget of their own.
- The sign-off's rtl check rests some compare points on random runs.
- DRC runs with the SRAMs as black boxes and without density.
- The netlist simulations run without delays, or with one fixed set of delays per corner.
- The idle-power figure counts no glitch power, and its fault runs only with `--release`.
- The hand-off timing views carry no on-chip variation derate and leave out the block's exceptions.
- The design has about 61,000 cells against the estimate of 90,000, and a few unreachable branches stay in the RTL.
