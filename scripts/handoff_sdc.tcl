# Flat constraints of one mode

# Inputs: STAGE_INPUT (final database), HANDOFF_MODE (func, shift or capture), HANDOFF_CORNERS (the kit's
# corner names), HANDOFF_PARASITICS (the folder that holds positano_avg_CORNER.spef for each corner) and
# STAGE_OUTPUT (the SDC file)
source flow/settings.tcl
source flow/settings_backend.tcl

proc fail {message} {
    puts stderr "handoff_sdc: $message"
    exit 1
}

foreach name {STAGE_INPUT STAGE_OUTPUT HANDOFF_MODE HANDOFF_CORNERS HANDOFF_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(HANDOFF_MODE)
set handoff_corners $::env(HANDOFF_CORNERS)
foreach corner $handoff_corners {
    set corner_liberty($corner) $cell_libs/sky130_fd_sc_hd__$corner.lib
    set corner_spef($corner) $::env(HANDOFF_PARASITICS)/positano_avg_$corner.spef
    foreach path [list $corner_liberty($corner) $corner_spef($corner)] {
        if {![file exists $path]} { fail "$path is missing" }
    }
}
foreach path [list $::env(STAGE_INPUT) constraints/$mode.sdc] {
    if {![file exists $path]} { fail "$path is missing" }
}
set start [clock seconds]

# Read the layout with every corner
# The port delays count from the register nearest the mean clock arrival at all corners together.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners {*}$handoff_corners
foreach corner $handoff_corners {
    read_liberty -corner $corner $corner_liberty($corner)
    read_liberty -corner $corner $sram_lib
}
read_db $::env(STAGE_INPUT)
foreach corner $handoff_corners {
    read_spef -corner $corner $corner_spef($corner)
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Measure the mean clock arrival at the registers, from which the port delays count
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set times [lmap corner $handoff_corners { format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner] }]
    lappend arrivals "#   $clock: [join $times {, }]"
}

# Write the constraints flat
set written $::env(STAGE_OUTPUT).written
write_sdc -digits 6 $written
set file [open $written]
set lines [split [read -nonewline $file] \n]
close $file
file delete $written

# Name library cells without their library, which differs by corner, and drop the repeated derates
set kept {}
set seen {}
foreach line $lines {
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $line {[get_lib_cells {*/\1}]} line
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend kept $line
}

set file [open $::env(STAGE_OUTPUT) w]
puts $file "# Positano-AVG constraints of mode $mode, flat"
puts $file "# Port delays count from the clock arrival at each -reference_pin register, the one nearest the mean"
puts $file "# arrival of its clock. The mean arrivals at the registers, with the extracted parasitics, are:"
puts $file [join $arrivals \n]
puts $file [join $kept \n]
close $file
puts "handoff_sdc: $mode written to $::env(STAGE_OUTPUT) after [expr {[clock seconds] - $start}] s"
