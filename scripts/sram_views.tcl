#!/usr/bin/env tclsh
# SRAM run-time views

# Usage: tclsh scripts/sram_views.tcl OUTPUT_FOLDER
set output [lindex $argv 0]
set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

# Give every input pin a gate area, because the kit's LEF has no antenna data and the router would not protect them
set source [open $kit/lef/$macro.lef]
set lef [open $output/$macro.lef w]
set inputs 0
while {[gets $source line] >= 0} {
    puts $lef $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
        puts $lef "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
close $source
close $lef
puts "sram_views: $inputs input pins given ANTENNAGATEAREA 0.06 in $output/$macro.lef"

# Replace the 0.04 ns pin slew limit, which no kit cell meets and which stops repair, with one that
# repair can meet, so that the SRAM inputs stay near the range of the view's tables
set limit 0.2
set source [open $kit/lib/${macro}_TT_1p8V_25C.lib]
set lib [open $output/${macro}_TT_1p8V_25C.lib w]
set replaced 0
while {[gets $source line] >= 0} {
    if {[regsub {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $line "\\1$limit\\2" line]} {
        incr replaced
    }
    puts $lib $line
}
close $source
close $lib
puts "sram_views: $replaced pin slew limits of 0.04 ns set to $limit ns in $output/${macro}_TT_1p8V_25C.lib"
if {$inputs == 0 || $replaced == 0} {
    puts stderr "sram_views: the kit's views no longer look as expected"
    exit 1
}
