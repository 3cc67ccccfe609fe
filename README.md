# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

![Routed layout: the line table macro in the south-west corner, twelve buffer macros in three slot columns in the east, cell-free gaps between the columns carrying the write data, the logic in the west strip above the table and along the south band, the event and AXI pins on the west part of the north edge, the DRAM pins on the south edge, and the encoder, sample and clock pins on the west edge](runs/routed_layout.png)

**Status: release 1.2 signed off, at commit e9c55c5.** Its release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone whose build folder started empty (runs record R30), gave SIGNOFF PASS with 31 checks. Every own check passed on its build, the pin-edge check among them, and `make handoff` wrote and read back the 19 hand-off views. Release 1.2 puts the `evt_*` and `axi_*` pins back on the north edge at release 1.0's places and keeps release 1.1's leaf clock gates and power (runs record R29). The picture is the routed layout of R30's build (`scripts/layout_image.tcl`, supply nets not drawn). The specification, the interface specification, the integration guide, the design review and the open items are in `doc/`, the runs records in `runs/` (table in `runs/index.rst`), and the tools and their versions in `tools/README.rst`.

## Targets and results

Figures come from the release run R30 at commit e9c55c5 and the own checks on its build. Release 1.1's are in runs record R28 and release 1.0's in R23.

| Target | Limit | Measured |
|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C, in func, shift and capture | setup +0.393 ns at ss (func, capture), from `dram_wr_dat_ready` to the writer's data registers; hold +0.083 ns at ff (func, capture, shift); sign-off slack passes in all 9 mode-corner pairs, with the SRAM paths estimated on their typical-only view |
| Full-load power | the project's goal of 280 mW (`power_mw`) | 256.2 mW at tt with the workload's activity: standard cells 113.4 mW (sequential 40.3, combinational 33.0, clock 40.1), SRAMs 142.8 mW by their typical view and 6 mW each |
| Idle power ratio | at most 12% | 9.5% (15.38 of 162.60 mW, typical SPEF, `make idle-power`) |
| Port budgets | the limits' 4.2 ns for `evt_*`, 7.5 ns for `axi_*`, 4.5 ns for `adc_*`, 4.2 ns for `enc_*`, 5.1 ns for `dram_*` | met in every mode and corner; at ss the least slack is +0.487 ns into `evt_ready` and +0.393 ns into `dram_wr_dat_ready`, from the sign-off's endpoint slacks |
| Pin edges | the interface specification's pin edge table | 704 pins on their edges, `evt_*` and `axi_*` on the north edge at release 1.0's places (`make pin-edges`) |
| Cells | at most 125,000 | 60,913 after synthesis, 81,321 placed with tree, repair, taps and diodes |
| Sustained rate, decision latency | 999 bins per 1,000 core cycles; at most 8 core cycles | 1,000 bins per 1,000 cycles; 7 cycles for every bin (bench and RTL assertion) |
| Die | at most 5,955,000 um2 (2,987.46 x 1,993.32 um, frozen), at most 1.5:1 | 5,954,964 um2, 1.499:1, 48.8% utilization at the floorplan |
| Routing | at most 8 crowded gcells after global routing; no router violation | 5 crowded gcells at placement seed 3 (181 and 195 at seeds 2 and 1, R29); 0 router and 0 antenna violations |
| Clock insertion, skew | 4.5 ns and 0.6 ns per domain | clk_core 4.401 ns and 0.556 ns at ss (func, capture) on the sign-off SPEF, every mode and corner within (`make clock-report`) |
| Clock slew | the specification's 150 ps at tt | 139 ps worst, no pin over |
| Static IR drop, grid current | 3% per rail; the technology LEF's DC limits | 0.49% (8.75 mV) on VDD, 0.45% on VSS, estimates with 6 mW per SRAM; worst 0.557 of the DC limit (`make grid-current`) |
| Scan | 16 chains of at most 1,200 | 16 chains, 17,386 scan flip-flops, longest 1,152, shift simulation of every chain on the routed netlist passing |
| Capture pulses, reset states | two pulses per controller per capture, none in shift; control outputs never unknown | 50 sequences, without delays and with the routed delays at ss, tt and ff; 10 outputs known in every sample |
| SRAM read-data hold | no negative margin | +0.076 ns worst (func at ss), an estimate on the SRAMs' typical view (`make sram-read-hold`) |
| Equivalence | the routed netlist equal to the RTL | proved in two steps, the synthesized netlist against the RTL and the routed netlist against the synthesized netlist (`make equivalence`) |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 99.3% of lines, 98.0% of branches; 29 of 30 and 15 of 20 caught |
| Own checks seen to fail | each on a damaged input | 11 of 11 planted faults caught, the pin-edge fault and the idle-power fault of a release among them |
| DRC, LVS | clean | clean (the SRAMs as black boxes, density not checked) |

## Building

The build needs the machine's EDA installation: the sky130A PDK with its SRAM macros under `$PDK_ROOT`, the layout flow under `$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names, KLayout's Python module, and the `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesized netlist, floorplan with grid and scan flip-flops, placed design with 16 scan chains |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, global and detailed routing, timing ECO, fill, merged GDS and a picture of the layout |
| `make signoff` | the whole build, `signoff run` in every mode and corner, then the own checks: `pin-edges`, `spare-cells`, `clock-report`, `scan-shift`, `four-state`, `capture-pulses`, `capture-pulses-timed`, `idle-power`, `sram-read-hold`, `grid-current` |
| `make handoff` | the integration views in `build/handoff/`, after `make signoff` |
| `make early`, `make check-floorplan`, `make pin-edges`, `make spare-cells` | `signoff run --early`, the floorplan and scan targets, the pin edges and the spare cell groups, on the placed design |
| `make equivalence`, `make directed-tests` | the two equivalence proofs, and the directed tests beside the testbench |
| `make congestion-image`, `make power-breakdown` | pictures of the crowded gcells after global routing, and standard-cell power by unit and class |
| `make ci` | the CI checks, which `.ci/run` runs |

Each layout stage saves its database in `build/flow/` and runs again only when the content of its inputs changes. Link `build/` to a folder outside the checkout if you want results to survive a new checkout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`, `make directed-tests`, the flow through the timing ECO (failing on a router or antenna violation, and on negative routed slack), the pin-edge check and `signoff run --early` on the placed design, the floorplan check and the equivalence proofs, and ends with a line of passed and failed checks. A rehearsal of `.ci/run` in a fresh clone of the release commit e9c55c5 with an empty HOME passed 9 checks and failed none in 30 minutes on 3 cores, beside the release run.

The RTL is frozen. After the freeze, every RTL change cites a report, a review finding or a failing test.

## Releases

| Release | Commit | Run | Verdict and use |
|---|---|---|---|
| 1.0 | f208b57 | R23, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone, then `make handoff` | SIGNOFF PASS, 31 checks; `power_mw` 306.4 mW; the `evt_*` and `axi_*` pins on the north edge, with the clocks and resets |
| 1.1 | bfe5ef4 | R28, the same (record run R27) | SIGNOFF PASS, 31 checks; `power_mw` 251.7 mW; the `evt_*` and `axi_*` pins, with the core and cfg clocks and resets, on the west edge, against the requirements' interfaces, so it is not for integration and 1.2 replaces it |
| 1.2 | e9c55c5 | R30, the same (record run R29) | SIGNOFF PASS, 31 checks; `power_mw` 256.2 mW; the `evt_*` and `axi_*` pins on the north edge at release 1.0's places, the core and cfg clocks and resets on the west edge; replaces 1.1 for integration |

Each release builds from its commit.

## Open items

Each has its detail in `doc/open_items.rst`.

- Routing depends on the placement draw: 5 crowded gcells at the committed seed, 181 and 195 at the other two (R29).
- clk_core's insertion delay is 4.401 ns against the 4.5 ns limit, set by the writer's FIFO in the south band (R29).
- Six mutants survive the locked bench (29 of 30 and 15 of 20 caught); the directed tests catch the three of the gated RTL but are not counted.
- Five functions that the locked bench never checks are covered only by the directed tests, and the specification's wording of the writer's done position after dropped bursts allows two readings.
- The capture-pulse check watches no flip-flop behind two clock gates in series: 5,308 of 14,975 flip-flops behind `u_occ_core` and 1,418 of 1,526 behind `u_occ_smp` (R29).
- The bound on the paths between the chain ends and the scan ports is timed only by the timing ECO.
- The region gates' enables have no budget of their own, and the timing ECO repairs no hold after its setup sizing.
- The sign-off's rtl check rests some compare points on random runs.
- DRC runs with the SRAMs as black boxes and without density.
- The netlist simulations run without delays, or with one fixed set of delays per corner.
- The idle-power figure counts no glitch power, and its fault runs only with `--release`.
- The hand-off timing views carry no on-chip variation derate and leave out the block's exceptions.
- The design has about 61,000 cells against the estimate of 90,000, and a few unreachable branches stay in the RTL.
