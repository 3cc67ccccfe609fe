Runs
====

Each row is a run that decided something. Timing is func mode at ss_100C_1v60 unless the record says otherwise. Overflow is the global router's overflowed tracks on met1 to met4, and area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 0b671a8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 823,705
     - r01_first_synthesis.rst
   * - R02 r0
     - 0b671a8
     - detailed placement
     - -1.258
     - -90.17
     - 0.266
     - 
     - 
     - 
     - r02_placement_timing.rst
   * - R02 mk
     - cf38f9a
     - global route
     - +0.255
     - 0
     - 0.270
     - 42,582
     - 
     - 
     - r02_placement_timing.rst
   * - R03 C3, G2
     - 0b671a8
     - global route
     - -2.21
     - -738
     - -0.22
     - 101,992
     - 
     - 
     - r03_clock_tree_route.rst
   * - R05 f
     - 2735e2c
     - global route
     - +0.419
     - 0
     - 0.210
     - 21,800 to 25,100
     - 
     - 910,507
     - r05_floorplan_table.rst
   * - R06 committed pins
     - 2735e2c
     - clock tree
     - +0.003
     - 
     - -0.665
     - 
     - 
     - 
     - r06_clock_pins.rst
   * - R07 m9
     - 6c60ccc
     - global route
     - +0.175
     - 0
     - 0.248
     - 449
     -
     - 910,507
     - r07_write_gaps.rst
   * - R08
     - 39cdd33
     - clock tree
     - +0.186
     -
     - 0.100 (ff)
     -
     -
     -
     - r08_clock_tree.rst
   * - R09
     - ebe018a
     - sign-off (signoff run, full1)
     - -0.109
     -
     - -1.055 (shift)
     - 47 to 118 crowded gcells
     - 0
     - 1,051,594
     - r09_first_route_signoff.rst
   * - R10
     - c00883d
     - make signoff
     - +0.023
     - 0
     - +0.085 (ff)
     - 47 to 111 crowded gcells
     - 0 router, 12 npc.2
     - 1,046,427
     - r10_make_signoff.rst
   * - R11
     - ba61b0c
     - make signoff
     - +0.105
     - 0
     - +0.082 (ff)
     - 39 to 122 crowded gcells
     - 0 router, 1 npc.2
     - 1,048,055
     - r11_make_signoff.rst
   * - R12
     - d1e2cbd
     - partial sign-off (drc; slack, clocks, electrical, antenna, routing, placement, lvs)
     - +0.093
     - 0
     - +0.083 (ff)
     - 85 crowded gcells
     - 0 router, 0 DRC
     - 
     - r12_antenna_legalized.rst
   * - R13
     - 10fd504
     - make signoff, SIGNOFF PASS
     - +0.093
     - 0
     - +0.083 (ff)
     - 85 crowded gcells
     - 0 router, 0 DRC
     - 1,048,025
     - r13_make_signoff_pass.rst
   * - R14
     - bd1cf80
     - timed capture pulses, extracted idle power, hand-off views on the layout of R13
     - 
     - 
     - 
     - 
     - 
     - 
     - r14_timed_capture_views.rst
   * - R15
     - 0367f49
     - make signoff, SIGNOFF PASS (faults 9 of 9); grid current density fails at 11 via4s
     - +0.093
     - 0
     - +0.083 (ff)
     - 85 crowded gcells
     - 0 router, 0 DRC
     - 1,048,025
     - r15_make_signoff_faults.rst
   * - R16
     - 29fdca5
     - make signoff with 4.8 um met5 straps, SIGNOFF FAIL (drc ct.1_b, slew, clock report); reverted
     - +0.050
     - 0
     - +0.082 (ff)
     - 83 crowded gcells
     - 0 router, 20 ct.1_b
     - 1,050,850
     - r16_wide_met5.rst
   * - R17
     - 8846d97
     - make signoff, SIGNOFF PASS; grid current density open (listed)
     - +0.093
     - 0
     - +0.083 (ff)
     - 85 crowded gcells
     - 0 router, 0 DRC
     - 1,048,025
     - r17_make_signoff_final.rst
   * - R18
     - e1c236a
     - partial sign-off (ir, grid, routing, antenna, slack, electrical, drc, faults) with met5 widened across the SRAMs; grid current within its limits (worst 0.851), drc passes
     - +0.016
     - 0
     - +0.023 (ff, shift)
     - 36 crowded gcells
     - 0 router, 0 DRC
     - 
     - r18_grid_current.rst
   * - R20
     - 40a2ed2
     - sign-off rtl and equiv on the renamed synthesized netlist, both PASS; layout through the ECO (flow's figures)
     - +0.044
     - 0
     - +0.062 (ff)
     - 40 crowded gcells
     - 0 router
     - 
     - r20_prefetch_names.rst
   * - R19
     - after 62045b8
     - partial sign-off (slack, electrical, routing) all passing; global route now fails on any crowded gcell after its repairs
     - +0.099
     - 0
     - +0.042 (ff, shift)
     - 18 crowded gcells (16 at the table)
     - 0 router
     - 
     - r19_table_congestion.rst
   * - R21
     - b125f8b
     - release run, make signoff with --release from a fresh clone: SIGNOFF FAIL (clocks slew at tt, delayed clock branch fault, record)
     - +0.058
     - 0
     - +0.042 (ff, shift)
     - 13 crowded gcells
     - 0 router, 0 DRC
     - 1,053,644
     - r21_release_run.rst
   * - R22
     - 9f6b6fb
     - make signoff with --record from a fresh clone: SIGNOFF PASS, 30 checks, every own check passing; clock sinks handed to near leaves, ECO sizing after slew repair
     - +0.181
     - 0
     - +0.043 (ff, shift)
     - 8 crowded gcells
     - 0 router, 0 DRC
     - 1,049,320
     - r22_record_run.rst
   * - R23
     - f208b57
     - release run, make signoff with --release from a fresh clone: SIGNOFF PASS, 31 checks, every own check passing, make handoff 19 views; release 1.0
     - +0.181
     - 0
     - +0.043 (ff, shift)
     - 8 crowded gcells
     - 0 router, 0 DRC
     - 1,049,320
     - r23_release_run.rst
   * - R24
     - f208b57
     - power breakdown of the R23 build (make power-breakdown): sign-off table and both idle-power windows by unit and class, enable registers and a clock gate estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - r24_power_breakdown.rst
   * - R25
     - 0d34538 and trial changes
     - leaf clock gates in every unit, first attempt, to global routing in trial builds: 198 gates; in the ninth version, clk_core leaves at 4.298 to 4.670 ns by the tree stage's estimate and 4.817 ns latest by the global route's; not routed in detail
     - +0.140
     - 
     - +0.100 (ff)
     - 42 crowded gcells
     - 
     - 700,443 (synthesis)
     - r25_leaf_clock_gates.rst
   * - R26
     - 4ef9973 and trial changes
     - the far corner's clock gates at the root of the tree, the tree stage's estimate set to the sign-off's extraction rules, a tree for the SRAM clock pins and two inverters behind the core mux: clk_core 4.360 ns at the latest sink after the tree stage, load window 162.5 mW there; 18 trial layouts at global routing, 21 to 4,296 crowded gcells; the figures in this row are the best trial's (write port on the west edge, seed 2); not routed in detail
     - -0.400
     - 
     - 
     - 79 crowded gcells
     - 
     - 
     - r26_region_gates.rst
   * - R27
     - dfc1704
     - release 1.1's design, the table macro in the north-west corner: record run, make signoff with --record, SIGNOFF FAIL with 29 checks passing and the delayed clock branch fault unable to run (fixed, --only faults 9 of 9); power_mw 251.7 mW; every own check of make signoff passing
     - +0.072
     - 0
     - +0.074 (ff, shift)
     - 4 crowded gcells
     - 0 router, 0 DRC
     - 976,436
     - r27_north_west_table.rst
   * - R28
     - bfe5ef4
     - release run of release 1.1, make signoff with --release from a fresh clone: SIGNOFF PASS with 31 checks, power_mw 251.7 mW, idle ratio 8.6%, every own check passing, 19 hand-off views written and read back; layout identical to R27's
     - +0.072
     - 0
     - +0.074 (ff, shift)
     - 4 crowded gcells
     - 0 router, 0 DRC
     - 976,436
     - r28_release_run.rst
   * - R29
     - 8e19a8a
     - release 1.2's design, the evt and axi pins back on the north edge: pin-edge check; 26 floorplan trials at global routing over candidates A to X; the table in the south-west with a 40 um first column gap (seed 3: 5 crowded gcells, 181 and 195 at seeds 2 and 1); a first record run failed the slew limit at two pins, mended in the timing ECO; record run, make signoff with --record, SIGNOFF PASS with 29 checks, every own check passing; power_mw 256.2 mW
     - +0.393
     - 0
     - +0.083 (ff)
     - 5 crowded gcells
     - 0 router, 0 DRC
     - 1,002,648
     - r29_north_interface.rst
   * - R30
     - e9c55c5
     - release run of release 1.2, make signoff with --release from a fresh clone (a first attempt's faults check found the disk full and was run again on the same build): SIGNOFF PASS with 31 checks, faults 11 of 11, power_mw 256.2 mW, idle ratio 9.5%, every own check passing, 19 hand-off views written and read back; layout identical to R29's
     - +0.393
     - 0
     - +0.083 (ff)
     - 5 crowded gcells
     - 0 router, 0 DRC
     - 1,002,648
     - r30_release_run.rst
   * - R31
     - 5c45c82
     - trials at global routing, seeds 1 to 7: spare cells, pins fixed at release 1.2's places, the fences, the column gaps, the rows in the table's gap, the 20 um east halo (3 to 5 crowded gcells at seeds 1 to 3), four tree-stage changes, the ECO's hold repair on a planted miss, the capture check behind gates in series
     - +0.085 (seed 1, after global routing)
     - 
     - 
     - 4 crowded gcells (seed 1)
     - 
     - 
     - r31_layout_for_change.rst
   * - R32
     - 28d7905
     - record run, make signoff with --record (a first attempt at 6ecf6f8 failed the lock check on a changed capture bench): SIGNOFF PASS with 31 checks, faults 12 of 12, power_mw 255.0 mW, idle ratio 9.7%, every own check passing
     - +0.046
     - 0
     - +0.086 (ff)
     - 4 crowded gcells
     - 0 router, 0 DRC
     - 1,001,394
     - r32_record_run.rst
   * - R33
     - 143864e
     - release run of release 1.3, make signoff with --release from a fresh clone: SIGNOFF PASS with 31 checks (lock not applicable in the clone, frozen passing), faults 13 of 13, record 21 of 21, power_mw 255.0 mW, idle ratio 9.7%, every own check passing, 19 hand-off views written and read back
     - +0.046
     - 0
     - +0.086 (ff)
     - 4 crowded gcells
     - 0 router, 0 DRC
     - 1,001,394
     - r33_release_run.rst
   * - R34
     - 35b2bf9
     - port-fault mends of release 1.4 (RTL at b8a9eeb), their 9 directed tests failing on release 1.3 and passing after, and global routing at seeds 1 to 3 (259, 12 and 1 crowded gcells); seed 3 committed and routed
     - +0.093
     - 0
     - +0.093 (ff)
     - 1 crowded gcell
     - 0 router, 0 antenna
     - 1,009,100
     - r34_port_fault_mends.rst
   * - R35
     - 35b2bf9
     - first sign-off of the seed 3 layout, make signoff with --record: SIGNOFF FAIL, 29 passed, slack -0.016 ns to a slot 3 address pin, faults failing because the timed capture bench fails on the clean design (X from macro words written during the chain load), clock-report over with clk_core skew 0.626 ns; the ECO then sized paths up to 0.2 ns and delayed 81 early leaf nets (+0.128 ns, skew 0.570 ns)
     - -0.016
     - -0.016
     - +0.091 (ff)
     - 1 crowded gcell
     - 0 router, 0 DRC
     - 1,009,900
     - r35_first_signoff_seed3.rst
   * - R36
     - 9a6e12f
     - record run with the ECO's skew step (clkbuf_4): SIGNOFF FAIL, 30 passed, clocks failing on 881 clock pins over 150 ps at tt behind the new buffers; faults 12 of 12, clock-report and capture-pulses-timed passing; CI rehearsal 10 of 10
     - +0.128
     - 0
     - +0.099 (ff)
     - 1 crowded gcell
     - 0 router, 0 DRC
     - not kept
     - r36_record_run_clock_slew.rst
   * - R37
     - 7a398b2
     - record of the figures with --record --only the nine figure checks: all passing, power_mw 253.38 mW
     - +0.129
     - 0
     - +0.089 (ff)
     - 1 crowded gcell
     - not run
     - 1,015,680
     - r37_record_figures.rst
   * - R38
     - 8aea90c
     - release run of release 1.4, make signoff with --release from a fresh clone: SIGNOFF PASS with 32 checks (lock and frozen passing), faults 13 of 13, record 21 of 21, power_mw 253.4 mW, idle ratio 9.8%, every own check passing
     - +0.129
     - 0
     - +0.089 (ff)
     - 1 crowded gcell
     - 0 router, 0 DRC
     - 1,015,680
     - r38_release_run.rst
   * - R39
     - f03cd6f
     - skipped-line mends of release 1.5, make signoff with --record: SIGNOFF PASS with 31 checks, faults 12 of 12, every own check passing; a first build with 32 marks needed 17 scan chains, so the mark queue holds 16
     - +0.316
     - 0
     - +0.042 (ff)
     - 8 crowded gcells
     - 0 router, 0 DRC
     - 1,039,600
     - r39_skip_mends.rst
   * - R40
     - 7653d44
     - layout trials of the settings copy rows of release 1.6 at global routing, 12 changes at up to three seeds; the last leaves 0 crowded gcells at seed 1 and clk_core's latest leaf at 4.519 ns at the tree stage
     - 
     - 
     - 
     - 0 crowded gcells (seed 1)
     - not run
     - 
     - r40_settings_rows.rst
   * - R41
     - 7653d44
     - make signoff with --record: SIGNOFF FAIL, 28 passed; antenna (one macro input at a ratio of 10,620), clocks (150.01 ps at tt against 150) and faults (the floorplan check failing the clean design at 58.5% utilization) failed; every own check passing
     - +0.419
     - 0
     - +0.087 (ff)
     - 0 crowded gcells
     - 0 router, 0 DRC
     - 1,191,080
     - r41_record_run_antenna_slew.rst
   * - R42
     - edeb5c3
     - make signoff with --record: SIGNOFF PASS with 31 checks, faults all caught, every own check passing; the sample FIFO's leaves of at most 20 registers and the ECO's antenna rounds; seeds 2 and 3 leave 10 and 38 crowded gcells
     - +0.320
     - 0
     - +0.083 (ff)
     - 2 crowded gcells
     - 0 router, 0 DRC
     - 1,192,190
     - r42_record_run.rst
