# Layout settings after placement, by stage

# Threads of every stage below
set threads 4

# Timing corners: cell Liberty of each, and the SRAM's only view in all of them
set corners {slow fast}
set corner_lib(slow) $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_lib(typical) $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib $views/${sram_master}_TT_1p8V_25C.lib

# Clock tree: controllers, moved beside the pins of their functional clocks
set controller_pin_gap 4.0

# Clock tree: root gates beside the controllers
# Each root gate's enable register stands this many um south of its gate, so that only the gates crowd the mux
set cts_enable_offset 20.0

# Clock tree: a controller's mux that feeds more root gates than the limit drives them through a pair of
# these inverters
set cts_mux_driver sky130_fd_sc_hd__clkinv_16
set cts_mux_fanout_limit 4

# Clock tree: buffer at each functional clock port
set cts_port_buffer sky130_fd_sc_hd__clkbuf_8

# Clock tree: scan_clk from its pin to the muxes
# One inverter at the pin and one at a hub beside the nearest muxes; muxes farther than the reach get their own pair.
set cts_scan_repeater_distance 2000.0
set cts_scan_hub_reach 300.0

# Clock tree: region trees, built from each root gate down
# A region is the fan-out of one root gate, or the ungated sinks of a domain. It is split until a leaf holds
# at most cts_leaf_size sinks within cts_leaf_span um, and each driver takes the deepest split, up to
# cts_max_split_levels, whose children it can drive within cts_max_load pF of pins and estimated wire
# (cts_wire_cap pF per um). Internal nodes and long legs are inverters, which cost about a third of a
# buffer's delay at the slow corner, and each leaf restores the polarity.
set cts_leaf_size 24
# A cluster holds at most this many leaf gates, because its gates hang on its parent together with those of
# its sibling cluster: in the writer's FIFO 39 gate copies on one buf_16 gave a slew of 0.52 ns at ss, and
# its leaves came last in clk_core by 0.5 ns (runs record R40)
set cts_leaf_gates 8
set cts_leaf_span 150.0
set cts_leaf_buffer sky130_fd_sc_hd__buf_16
set cts_leaf_inverter sky130_fd_sc_hd__clkinv_8
set cts_root_buffer sky130_fd_sc_hd__clkinv_16
set cts_tree_buffer sky130_fd_sc_hd__clkinv_16
set cts_repeater_buffer sky130_fd_sc_hd__clkinv_16
# A macro's clock pin takes a stronger leaf inverter, for its slew at the typical corner
set cts_macro_leaf_inverter sky130_fd_sc_hd__clkinv_16
set cts_repeater_distance 1200.0
set cts_wire_cap 0.000215
set cts_max_load 0.35
set cts_max_split_levels 4
set cts_middle_share 0.5
set cts_split_least 0.1

# Clock tree: leaf gates
# A leaf gate is copied for each leaf's worth of its registers, and each copy drives its cluster through a
# clock buffer beside it, because the gate alone holds the clock slew limit at the typical corner only up
# to about 45 fF. A tree driver above leaf gates is a buffer where an inverter would give them the inverted clock.
set cts_gate_master sky130_fd_sc_hd__sdlclkp_4
set cts_gate_leaf_size 24
# The sample FIFO's copies drive at most 20 registers. Its entries stand in the strip's densest rows, where a
# leaf of 24 spreads over 100 to 145 um and 360 to 540 um of wire, and only its leaves came within 7% of the
# clock slew limit at the typical corner: 150.01 ps against 150 at sign-off (runs record R41).
set cts_gate_leaf_unit_sizes {u_smp_fifo.* 20}
set cts_gate_leaf_span 150.0
set cts_gate_booster sky130_fd_sc_hd__clkbuf_16
set cts_gate_parent_buffer sky130_fd_sc_hd__buf_16

# Clock tree: balance at the slow corner
# A subtree that comes earlier than the domain's latest leaf by more than the tolerance gets delay cells at
# its highest node, each at most as long as the gap, with its delay at the slow corner under a real load.
set cts_balance_tolerance 0.10
set cts_balance_with {clk_cfg clk_core}
# clk_smp's latest leaf is brought within this many ns of clk_core's: in shift the port registers of both
# domains are timed against one mean arrival of scan_clk, which allows 1.2 ns.
set cts_balance_near {clk_smp clk_core 0.8}
# A follower's delay up to the leader's mux input stands before its own mux, so that scan_clk does not pay it
set cts_balance_before_mux inputs
set cts_balance_passes 4
set cts_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.20
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.75
    sky130_fd_sc_hd__clkbuf_8 0.27
}

# Clock tree: skew bound handed to the repairs that follow
# The bound leaves 0.15 ns of the 0.6 ns limit to routing and to the fast corner.
set cts_max_skew 0.45

# Clock tree: repair
set cts_setup_margin 0.0
set cts_hold_margin 0.1

# Clock tree and global route: slew limit of hold repair
# Hold repair times estimated wires, and in runs record R16 it sized a buffer down to a delay cell that
# drove 457 um to its register, 1.044 ns after extraction against the constraints' 1.0 ns. It therefore
# keeps a fifth of that limit in hand. The other repairs keep the whole limit, because under the tighter
# one setup repair at the clock tree added three times the buffers, and global routing then overflowed.
set hold_max_transition 0.8

# Clock tree: largest fanout of one net in the scan_en buffer tree
set scan_enable_fanout_limit 64

# Global route: capacity taken off each layer for the detailed router
# The pin layers keep 15% for the detailed router's access, met3 and met4 10%, which holds the overflow
# after the clock tree to a few dozen gcells at the table's north-west corner and in the gaps (runs record R09).
set layer_adjustment {met1 0.15 met2 0.15 met3 0.10 met4 0.10}
set congestion_iterations 100
# Crowded gcells allowed after the repairs, the figure of the committed layout
# Eight gcells stay one track over, six where the row gap above slot 1's lowest macro opens into the column
# gap west of it and two in the row gap under its top macro (runs record R22). Three placement and routing
# cures did not remove such gcells (runs record R19). The stage fails on any more, and the goal is none.
# The first route is reported only, since the repairs route it again.
set route_crowded_places_allowed 8
set diode_master sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# Global route: repair
set route_setup_margin 0.0
set route_hold_margin 0.05

# Detailed route
set route_end_iteration 64
set antenna_repair_rounds 3

# Finish
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Clock report limits in ns
set limit_insertion_ns 4.5
set limit_skew_ns 0.6

# Timing ECO on the routed design
# Hold cells on setup paths that miss are swapped for shorter ones of the same or a smaller footprint,
# down this ladder, while the hold slack through them stays above the margin at every corner.
# The timing ECO also bounds the paths between the chain ends and the scan ports as the functional modes do
set scan_ports_sdc constraints/scan_ports.sdc
set eco_passes 4
set eco_setup_margin 0.08
# Slack at ss below which the ECO sizes up the cells of a setup path, on the slow rules
# Sign-off read the path from the prefetch's staging to a slot 3 address pin 0.11 ns later than the ECO
# did, so the sizing aims that far above the margin (runs record R35).
set eco_sizing_margin 0.2
# Skew that the ECO keeps clk_core's leaves within on the slow rules, the room it leaves under the latest leaf
# for a delayed net, and the buffer that delays one
set eco_skew_target 0.45
set eco_skew_room 0.25
set eco_skew_buffer sky130_fd_sc_hd__clkbuf_16
set controller_pattern u_occ_*
set eco_hold_margin 0.05
# Share of the slew limit that the ECO's design repair keeps in hand, on wires extracted by the slow rules
set eco_slew_margin 10
# Slew limit of the constraints, and the buffer that the ECO puts halfway along a wire that stays over it
set constraint_max_transition 1.0
set eco_slew_buffer sky130_fd_sc_hd__buf_8
# Clock slew limit at registers' clock pins at the typical corner, and the share of it over which the ECO lists them
set clock_slew_limit 0.150
set eco_clock_slew_margin 7
# Rounds of buffering at macro inputs that the open antenna check fails, and the buffer
set eco_antenna_rounds 2
set eco_antenna_buffer sky130_fd_sc_hd__buf_2
# Rounds of slew repair on the routes that the ECO's own changes make
set eco_slew_rounds 2
# Rounds of hold repair after the setup sizing, on each corner's own extraction; a miss left after them fails the stage
set eco_hold_rounds 2
set fast_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set nom_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set eco_delay_ladder {
    sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__clkbuf_1
}
