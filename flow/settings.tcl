# Layout settings by stage

# Kit and views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set views [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build/flow"}]/views
set sram_lef $views/$sram_master.lef
# mcon cuts of the cell layouts that the cell abstracts leave out
set cell_cuts $views/sky130_fd_sc_hd_cuts.txt
set slow_libs [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $views/${sram_master}_TT_1p8V_25C.lib]
# Wire estimates foretell the extraction of the slow corner, by the rules that sign-off extracts it with
set slow_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set top positano_avg
set flow_sdc constraints/flow.sdc
set threads 4
set site unithd

# Floorplan: outline
# An empty frozen_core sizes the core from the cell area; at RTL freeze it holds {width height south_band} in um.
set target_utilization 0.55
set frozen_core {2962.40 1982.88 93.10}
set max_aspect_ratio 1.5
set max_die_area_um2 5.955e6
set core_margin(west) 5.0
set core_margin(south) 5.0
set core_margin(north) 5.0
# The east margin widens the last column's halo for slot 3's write data
set core_margin(east) 20.0

# Floorplan: macros
# Columns hold the slots from the west. Rows run from the south, so that the even and odd macros of a
# channel pair face each other across a read channel, where their capture registers and parity select sit.
# Every buffer macro is mirrored about its vertical axis, so that its write port lies in its east half and
# the write data of its upper rows climbs the gap east of its own column: slot 1 the gap to slot 2, slot 2
# the gap to slot 3, and slot 3 the east gap. The table macro stands 6.9 um inside the west edge, level with
# the lowest buffer row and mirrored about its horizontal axis, so that its register port faces the strip
# and the west strip above it runs unbroken from the interpolator to the north pins. Macros block every
# signal layer, so the wires between the strip and the south band, about 250 of them, pass the table only in
# its west gap, with the die margin, and its east gap. The gap between the slot 1 and slot 2 columns is
# narrowed to 40 um to widen the table's east gap to 93.1 um, since slot 1's write data uses at most 71
# tracks of it (runs record R29). The side halos fill the column gaps, the table's two gaps and the east
# gap, which are kept free of cells for the vertical wires.
set macro_halo 10.0
set macro_side_halo 30.0
# Gaps between the slot 1 and slot 2 columns and between the slot 2 and slot 3 columns, in um
set column_gaps {40.0 60.0}
# Room between the slot 3 column and the core's east edge, which the 20 um die margin widens to 40 um for slot 3's
# write data, as wide as the gap that carries slot 1's. Taken down from the 30 um side halo, it moves the three
# columns 10 um east and widens the table's east gap to 103.1 um, about 32 more vertical tracks where the global
# routes of release 1.2 wanted 300 of the 288 that the gap held (runs record R31).
set east_halo 20.0
set row_gap_least 59.0
set macro_edge_grid 6.9
set macro_top_offset 0.8
set south_band 100.0
set south_band_least 50.0
set north_band 40.0
set table_west_gap 6.9
set table_east_gap_least 80.0
set table_pattern *u_corr_table.*
# Row of the buffer macros that the table macro stands level with, counted from the south, and its orientation
set table_row 0
set table_orient MX
# Distance that the table macro stands below its buffer row, in um, a multiple of the edge grid
set table_drop 0.0
set buffer_pattern {*u_rev_buffer.u_%s_%s.*}
set buffer_columns {slot1 slot2 slot3}
set buffer_rows {even_0 odd_0 even_1 odd_1}

# Floorplan: pins, as edge and the stretch along it in shares of its length
# The encoder and sample pins keep to the west edge just above the table, as in release 1.0. The clocks and
# resets of the core and cfg domains stand at the middle of the west edge with scan_clk beside them, since
# from the north edge the clock trees' insertion came to 4.5 to 5.0 ns (runs record R29). The write stream
# leaves under the first slot column, east of the table, so that the writer sits in the strip above it.
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_regions {
    {dram_wr_*}                                                      bottom 0.25 0.38
    {dram_rd_*}                                                      bottom 0.40 0.98
    {enc_*}                                                          left   0.28 0.33
    {adc_* clk_smp rst_smp_n}                                        left   0.34 0.48
    {scan_clk}                                                       left   0.49 0.50
    {clk_core clk_cfg rst_core_n rst_cfg_n}                          left   0.51 0.54
    {scan_in* scan_out* scan_en test_mode}                           top    0.76 0.98
}
# Every pin stands fixed at its place in release 1.2, which the pin table holds, so that the block stays
# pin-compatible with it whatever the placement. The regions above place only a pin that the table lacks.
# The evt_* and axi_* pins of release 1.2 stand at release 1.0's places on the north edge.
set pin_place_file flow/pin_places.txt

# Clock gates: the root gates, which the RTL's top names, apart from the leaf gates inside the units
set root_gate_pattern {u_cg_*}
# Gates of the units in the far corner, which take the free clock and stand beside the controller as the
# roots of regions of their own, since a leaf gate there would make the domain's latest branch later
set region_gate_patterns {u_prefetch.* u_rev_buffer.*}

# Floorplan: taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set tap_row_least 14.0

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_layer_vertical met4
set strap_layer_horizontal met5
set strap_width 1.6
# Widen the met5 straps over the SRAMs, so that each via4 onto an SRAM supply pin has three cuts
# A 1.6 um strap leaves one cut there, which beside the edge feeds carried twice its DC limit. Over the
# cells the straps stay narrow, because a wide strap adds capacitance to the met4 wires beneath it.
set macro_strap_width 4.8
set vertical_strap_pitch 27.14
set vertical_strap_offset 13.57
set horizontal_strap_pitch 27.2
set horizontal_strap_offset 13.6

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Scan
set scan_chain_count 16
set scan_chain_limit 1200
set scan_excluded {u_occ_core.* u_occ_smp.* u_cfg_regs.copy_*}

# Placement
# Aim above the average use of 0.6, so that each unit stays together in the west strip instead of
# spreading through the macro channels, which then keep the capture, staging and write logic. The strip
# and the band under the table hold about 0.91 mm2 of cells, the settings copy rows among them, in about
# 1.18 mm2 (runs record R40).
set place_density 0.80
# Ports whose registers are held at their pins during placement, and their distance from the core edge in um
set pinned_ports {dram_* evt_* axi_*}
set port_register_inset 3.0
# PLACE_SEED in the environment overrides the committed seed, for trials of the floorplan over several draws
# Seed 1 is the draw whose placement of release 1.6's RTL routes without crowding and keeps clk_core's
# insertion nearest its limit (runs record R40).
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
# Highest cell density in the channels between buffer macros during global placement, in percent; 0 leaves them open
set channel_density 20
# The wires of the table's east gap fan out into the strip at the gap's end on the side named below, so the
# strip is held to the channel density there too: over the gap and this far west of it, and this far beyond
# the table, in um
set table_gap_mouth {40.0 100.0}
set table_gap_mouth_side north
# The south band is held to the channel density at the foot of the column gaps west of slots 2 and 3,
# from the gap to this far east of it, in um (the band under slot 1 is a channel already)
set column_gap_mouth 110.0
# The rest of the south band under slots 2 and 3 is held to the density at which release 1.5 routed, in percent
set south_band_density 75
# Room beside the clk_core pin for the clock controllers and root gates: width and height in um, density in percent
set clock_root_room {80.0 160.0 30}
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Spare cells: groups for metal-only changes, placed after global placement
# Each group holds the kinds below, every input tied low through its own tie cell. The mix follows the cells
# that the netlist uses most and the changes a block of this kind takes (decoding, gating, a register bit).
# A group stands within the specification's reach of 150 um of every cell of the function. The stage places
# the groups 140 um from the centres of 10 um bins of cells, and leaves the rest to the bins' size and to legalization.
set spare_bin 10.0
set spare_place_reach 140.0
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_group_columns 4
set spare_mix {
    inv     sky130_fd_sc_hd__inv_2     2
    nand2   sky130_fd_sc_hd__nand2_2   2
    nor2    sky130_fd_sc_hd__nor2_2    2
    a21oi   sky130_fd_sc_hd__a21oi_2   1
    o21ai   sky130_fd_sc_hd__o21ai_2   1
    a22o    sky130_fd_sc_hd__a22o_2    1
    mux2    sky130_fd_sc_hd__mux2_2    1
    xnor2   sky130_fd_sc_hd__xnor2_2   1
    buf     sky130_fd_sc_hd__buf_4     1
    dfxtp   sky130_fd_sc_hd__dfxtp_1   2
    dfrtp   sky130_fd_sc_hd__dfrtp_1   1
}

# Detailed placement
# conb_1 and and2_0 keep a site free on each side: beside some cells their npc shapes break npc.2.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set place_setup_margin 0.0
