# Timing view of positano_avg

# Inputs: STAGE_INPUT (final database), HANDOFF_MODE (func, shift or capture), HANDOFF_CORNER (the kit's
# corner name, such as ss_100C_1v60), HANDOFF_SPEF (the sign-off extraction of that corner) and
# STAGE_OUTPUT (the Liberty file). One session writes one mode at one corner, because with several
# corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses.
source flow/settings.tcl
source flow/settings_backend.tcl

proc fail {message} {
    puts stderr "handoff_liberty: $message"
    exit 1
}

foreach name {STAGE_INPUT STAGE_OUTPUT HANDOFF_MODE HANDOFF_CORNER HANDOFF_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corner_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach path [list $::env(STAGE_INPUT) $::env(HANDOFF_SPEF) $corner_liberty constraints/$mode.sdc] {
    if {![file exists $path]} { fail "$path is missing" }
}
set start [clock seconds]

# Read the layout and the corner's parasitics
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_liberty
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
read_spef $::env(HANDOFF_SPEF)
puts "handoff_liberty: $mode at $corner, parasitics of [file tail $::env(HANDOFF_SPEF)] read after [expr {[clock seconds] - $start}] s"

# Read the mode's constraints without the driving cell of the inputs
# A model may count the driver of a clock port into every arc, and the chip times its own drivers.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name positano_avg_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner \
    -cell_name positano_avg $::env(STAGE_OUTPUT)
puts "handoff_liberty: $mode at $corner written to $::env(STAGE_OUTPUT) after [expr {[clock seconds] - $start}] s"
