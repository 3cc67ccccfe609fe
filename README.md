# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

![Placed floorplan: twelve buffer macros in three slot columns in the east, the line table macro in the south-west, pins on the west, south and north edges](runs/placed_floorplan.png)

**Status: not signed off.** The full-size design is synthesized, placed on its floorplan with 16 scan chains, and meets setup and hold at the slow corner at placement. Global routing still overflows, so detailed routing, GDS and the sign-off run in the three modes have not run. See "Open items" below. The picture is the placed floorplan of run R05 f (`scripts/layout_image.tcl`, standard cells not drawn at this size).

## Targets and results

Figures come from commit `2735e2c` (runs record R05, run f, seed 1) unless the row names another source. No figure below comes from the sign-off command's timing, which needs a routed layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C | setup WNS +0.419 ns, TNS 0, hold +0.210 ns at placement, ideal clocks | R05 f |
| Cells | about 90,000 (ceiling 180,000) | 62,458 after synthesis, 17,401 registers | R05 f |
| Sustained rate | 999 bins per 1,000 core cycles | 1,000 | bench `test=workload` |
| Die | under 7 mm2, at most 1.5:1 | 2917.14 x 1952.52 um, 5.70 mm2, 1.49:1 | R05 f |
| Utilization at the floorplan | 55% | 54.9% | R05 f |
| Macro area | at least 3.698 mm2 | 3.699 mm2 (13 macros) | R01 |
| Scan | 16 chains of at most 1,200 | 16 chains, 17,386 scan flip-flops | R05 f, floorplan check |
| Global routing | no overflow | 21,800 to 25,100 tracks over three seeds | R05 f |
| Setup, hold in func, shift, capture | no negative slack | not run (needs a routed layout) | |
| Clock skew, insertion delay | 0.6 ns, 4.5 ns | skew 0.445 ns, clk_core insertion 6.779 ns at ss | R06 |
| Idle power ratio | at most 12% | not run | |
| Static IR drop | 3% per rail | not run | |
| Capture pulses | two per controller per capture, none in shift | RTL assertions in the controllers; the netlist simulation is not written yet | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | R04 |

## Building

The build needs the machine's EDA installation: the sky130A PDK with its SRAM macros under `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, and the `signoff` command, which is the project's sign-off. `tools/README.rst` names the synthesis, layout, simulation and equivalence tools and says which one runs each step.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/flow/synth/` |
| `make floorplan` | floorplan, grid and scan flip-flops |
| `make place` | placed design with 16 scan chains, and its timing at the slow corner |
| `make early` | `signoff run --early` on the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make ci` | the CI checks, which `.ci/run` runs |

Each layout stage saves its database in `build/flow/` and runs again only when the content of its inputs changes. Link `build/` to a folder outside the checkout if you want results to survive a new checkout.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants`, the flow at full size as far as it goes, `signoff run --early` on the placed design, the floorplan check and the equivalence proof of the placed netlist against the RTL, and ends with a line of passed and failed checks.

## Documents

- `doc/specification.rst`: function, number formats, clocking, test modes, resets and floorplan
- `doc/interface.rst`: ports, handshakes, DRAM ordering, event record, register map and collision outcomes
- `doc/integration.rst`: views, clocks, supplies, DRAM controller requirements and the clock controller programming notes
- `doc/design_review.rst`: the review's failing cases, their fixes and the test or run that covers each
- `runs/`: the table of runs (`runs/index.rst`) and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step

## Open items

- Global routing overflows by about 22,000 tracks, in the table macro's east gap and in the south band where slot 1's write data runs west from staging registers under columns 2 and 3 (R05).
- The clock tree meets skew but not the 4.5 ns insertion limit at the slow corner (6.779 ns, R06). Moving the clock pins to the middle of the north edge saved only 0.5 ns; the prefetch leaf tree, which doubles back across the south band, and the balancing to one late leaf are the causes. Hold after the tree fails by 0.665 ns at ss on input port paths (R06), not explained yet.
- Detailed routing, GDS, the sign-off run in all three modes, the clock report on a routed block, idle power, IR drop, the scan shift simulation, the capture-pulse netlist simulation and coverage have not run.
- The synthesized count is 62,458 cells at CHANNELS = 4, the largest value the requirements accept, against an estimate of about 90,000.
