# Antenna pins of the nets into the macros, by the open checker

# Inputs: ANTENNA_DEF, ANTENNA_LEFS (a list) and ANTENNA_OUTPUT, which gets one failing input pin per line.
# Only nets with a macro input are read, since there the router's checker sums the gates of a wire where
# the open one takes each pin alone; every other net the router checks itself.
foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)
set block [ord::get_db_block]
set report [file rootname $::env(ANTENNA_OUTPUT)].rpt

# List the nets into the macros
set nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne "NULL"} { dict set nets [$net getName] 1 }
    }
}
if {[dict size $nets] == 0} { error "antenna_pins: no net reaches a macro input in $::env(ANTENNA_DEF)" }

# Check each net and collect the pins whose entries break a rule
set failing 0
set pins {}
foreach name [dict keys $nets] {
    set count [check_antennas -net $name -report_file $report]
    if {$count == 0} continue
    incr failing
    set source [open $report]
    set pin ""
    set found 0
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> text]} { set pin [string map {\\ ""} $text] }
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin $name
            incr found
        }
    }
    close $source
    if {$found == 0} { error "antenna_pins: net $name fails but $report names no failing pin" }
}

set output [open $::env(ANTENNA_OUTPUT) w]
dict for {pin name} $pins { puts $output "$pin $name" }
close $output
puts "antenna_pins: [dict size $nets] nets into the macros checked, $failing failing, [dict size $pins] failing pins written to $::env(ANTENNA_OUTPUT)"
