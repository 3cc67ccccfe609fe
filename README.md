# Positano-AVG

Positano-AVG is the stacked-revolution signal averager of an unpatterned-wafer inspector's detection processor. It resamples four 16-bit detector channels onto a fixed angle grid, reads the same angle bin of the three previous revolutions back from DRAM, forms a weighted coherent sum per channel and compares it with a tracked haze baseline to emit defect events, at one bin of all channels per 106.25 MHz core cycle. It is one flat sky130hd block with 13 SRAM macros and four clocks.

**Status: not signed off.** The design is placed at full size. Clock tree, routing and the sign-off run in all three modes are still to come. See "Open items" below.

## Targets and results

Figures come from commit `5118bae` unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 106.25 MHz (9.4117 ns) at ss, 1.60 V, 100 C | placed WNS -1.35 ns, before repair | flow trial at placement |
| Cells | about 90,000 (ceiling 180,000) | 68,532 after synthesis | runs record R01 |
| Sustained rate | 999 bins per 1,000 core cycles | 1,000.00 | bench `test=workload` |
| Die | under 7 mm2, at most 1.5:1 | 2912.1 x 1966.1 um, 5.73 mm2, 1.48:1 | floorplan stage |
| Utilization at the floorplan | 55% | 55.3% | floorplan stage |
| Macro area | at least 3.698 mm2 | 3.699 mm2 | synthesis |
| Setup, hold in func, shift, capture | no negative slack | not run | |
| Clock skew, insertion delay | 0.6 ns, 4.5 ns | not run | |
| Idle power ratio | at most 12% | not run | |
| Static IR drop | 3% per rail | not run | |
| Capture pulses | two per controller per capture, none in shift | RTL assertions and a 50-sequence RTL simulation | |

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

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants`, the flow at full size as far as it goes, `signoff run --early` on the placed design, and the floorplan check, and ends with a line of passed and failed checks.

## Documents

- `doc/specification.rst`: function, number formats, clocking, test modes, resets and floorplan
- `doc/interface.rst`: ports, handshakes, DRAM ordering, event record, register map and collision outcomes
- `doc/integration.rst`: views, clocks, supplies, DRAM controller requirements and the clock controller programming notes
- `doc/design_review.rst`: the review's failing cases, their fixes and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something

## Open items

- Five of the twelve bench runs fail on RTL faults, listed in `tb/pending`.
- The core domain needs 17 scan chains at 1,200 flip-flops, one more than the 16 scan ports, until its flip-flop count falls below 15,600.
- Placed setup WNS is -1.35 ns before repair, against -0.47 ns for a placement within 5% of the period.
- Clock tree, routing, GDS, sign-off, idle power and IR drop have not run.
