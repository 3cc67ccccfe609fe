# Idle power ratio

# Inputs: POWER_DATABASE (.odb or .def), POWER_SPEF (empty for placement parasitics), POWER_LOAD_ACTIVITY
# and POWER_IDLE_ACTIVITY (SAIF of the netlist written from that database), POWER_SCOPE (the design's
# instance in the testbench, as the SAIF names it) and POWER_REPORT. POWER_INSTANCE_TABLES, if set, names
# a folder for each window's power of every instance (load_instances.tsv, idle_instances.tsv).
source flow/settings.tcl
source flow/settings_backend.tcl
set idle_limit 0.12

proc fail {message} {
    puts stderr "idle_power: $message"
    exit 1
}

foreach name {POWER_DATABASE POWER_LOAD_ACTIVITY POWER_IDLE_ACTIVITY POWER_SCOPE POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(POWER_DATABASE)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set activity(load) $::env(POWER_LOAD_ACTIVITY)
set activity(idle) $::env(POWER_IDLE_ACTIVITY)
foreach path [list $database $activity(load) $activity(idle) {*}$spef] {
    if {![file exists $path]} { fail "$path is missing" }
}
set tables [expr {[info exists ::env(POWER_INSTANCE_TABLES)] ? $::env(POWER_INSTANCE_TABLES) : ""}]
if {$tables ne "" && ![file isdirectory $tables]} { fail "$tables is no folder" }

# Typical corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib(typical)
read_liberty $sram_lib
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# Propagate the clocks once a tree drives the registers, and keep them ideal before it
set widest 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { set widest [expr {max($widest, [llength [$net getITerms]])}] }
}
set tree [expr {$widest <= 4 * $cts_leaf_size}]
set ::clock_tree_built $tree
read_sdc constraints/func.sdc
if {$tree} { set_propagated_clock [all_clocks] }

# Take the wires from the SPEF where one is given, else from the placement
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set wires "SPEF [file tail $spef]"
} else {
    set typical_rc_rules [string map {.max. .nom.} $slow_rc_rules]
    set_extraction_rules_file $typical_rc_rules
    estimate_parasitics -placement
    set wires "placement parasitics by [file tail $typical_rc_rules]"
}
puts "idle_power: [file tail $database], sky130_fd_sc_hd__tt_025C_1v80, $wires, [expr {$tree ? {propagated} : {ideal}}] clocks"

# Collect the SRAMs, whose power is left out of the ratio
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [sta::db_to_sta_inst $inst] }
}
if {![llength $macros]} { fail "no SRAM macro in [file tail $database]" }

# Count the nets that a cell or an input port drives, which the activity must cover exactly
set driven 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sources [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { lappend sources $port }
    }
    if {[llength $sources]} { incr driven }
}

# Clock ports, whose toggles show that the clocks ran through a window
set clock_periods {}
foreach clock [all_clocks] {
    dict set clock_periods [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]
}

# Annotate the driver of every net at the design's level of the SAIF
# The simulator counts toggles per net, while the timer takes them per pin, so each net's count goes to
# the pin that drives it, and the pins that it loads take that activity from the driver.
proc annotate {path scope} {
    global block clock_periods
    set source [open $path]
    set stack {}
    set duration 0
    set unit_ns 0
    set annotated 0
    set unknown_nets 0
    set missing {}
    set clock_toggles {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
        if {[regexp {^\(TIMESCALE (\d+) (fs|ps|ns|us)\)} $line -> count unit]} {
            set unit_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
            continue
        }
        if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
            lappend stack [string map {\\ {}} $name]
            continue
        }
        if {[regexp {^\(NET} $line]} {
            lappend stack "(net)"
            continue
        }
        if {$line eq ")"} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[join [lrange $stack 0 end-1] .] ne $scope || [lindex $stack end] ne "(net)"} continue
        if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name - high unknown toggles]} {
            fail "[file tail $path]: unread line: $line"
        }
        if {$duration == 0 || $unit_ns == 0} { fail "[file tail $path] gives no duration before its nets" }
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend missing $name
            continue
        }
        if {$unknown > 0} { incr unknown_nets }
        set density [expr {double($toggles) / ($duration * $unit_ns)}]
        set duty [expr {double($high) / $duration}]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [sta::db_to_sta_pin $term]; break }
        }
        if {$driver ne ""} {
            set_power_activity -pins $driver -density $density -duty $duty
            incr annotated
            continue
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne "INPUT"} continue
            if {[dict exists $clock_periods $name]} {
                dict set clock_toggles $name $toggles
            } else {
                set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
            }
            incr annotated
        }
    }
    close $source
    if {$annotated == 0} { fail "[file tail $path] holds no net of $scope" }
    if {[llength $missing]} {
        fail "[file tail $path]: [llength $missing] nets are not in the database, such as [lrange $missing 0 2]"
    }

    # Demand toggles at the full rate of every clock
    set span_ns [expr {$duration * $unit_ns}]
    dict for {port period} $clock_periods {
        set expected [expr {2.0 * $span_ns / $period}]
        set toggles [expr {[dict exists $clock_toggles $port] ? [dict get $clock_toggles $port] : 0}]
        if {abs($toggles - $expected) > 0.01 * $expected} {
            fail "[file tail $path]: $port toggled $toggles times, against [format %.0f $expected] for a running clock"
        }
    }
    return [list $annotated $unknown_nets $span_ns]
}

# Standard-cell power of one window, in W
proc window_power {window} {
    global macros
    set corner [sta::cmd_corner]
    lassign [sta::design_power $corner] \
        - - - total - - - sequential - - - combinational - - - clock - - - macro - - - pad
    set macro_sum 0.0
    foreach inst $macros {
        set macro_sum [expr {$macro_sum + [lindex [sta::instance_power $inst $corner] 3]}]
    }
    # The timer's macro group must hold the SRAMs and nothing else
    if {abs($macro_sum - $macro) > 1e-9 + 1e-6 * $macro} {
        fail "$window: the macro group holds [format %.4f [expr {$macro * 1e3}]] mW, the SRAMs [format %.4f [expr {$macro_sum * 1e3}]] mW"
    }
    set cells [expr {$total - $macro - $pad}]
    puts [format "idle_power: %s window: sequential %.3f mW, combinational %.3f mW, clock %.3f mW, standard cells %.3f mW (SRAMs %.3f mW left out)" \
        $window [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}] [expr {$cells * 1e3}] [expr {$macro * 1e3}]]
    return $cells
}

# Power of every instance in one window, in W, with the columns of the sign-off's power table
proc write_instances {window path} {
    set corner [sta::cmd_corner]
    set table [open $path w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $corner]] \t]
    }
    close $table
    puts "idle_power: $window window: power of every instance in [file tail $path]"
}

# Power of each window
foreach window {load idle} {
    puts "idle_power: reading the $window activity [file tail $activity($window)]"
    lassign [annotate $activity($window) [string map {/ .} $::env(POWER_SCOPE)]] annotated unknown_nets span_ns
    if {$annotated != $driven} {
        fail "$window: $annotated nets annotated of the $driven driven nets in the database"
    }
    puts "idle_power: $window window of [format %.1f [expr {$span_ns / 1e3}]] us with the clocks running, $annotated nets annotated, $unknown_nets of them unknown (X) for part of it"
    set power($window) [window_power $window]
    if {$tables ne ""} { write_instances $window [file join $tables ${window}_instances.tsv] }
}
if {$power(load) <= 0.0} { fail "no power in the sustained window" }

# Compare the ratio with the limit
set ratio [expr {$power(idle) / $power(load)}]
set verdict [expr {$ratio <= $idle_limit ? "pass" : "FAIL"}]
set summary [format "idle_power: idle %.3f mW, sustained %.3f mW, ratio %.1f%%, limit %.0f%%: %s" \
    [expr {$power(idle) * 1e3}] [expr {$power(load) * 1e3}] [expr {100 * $ratio}] [expr {100 * $idle_limit}] $verdict]
set report [open $::env(POWER_REPORT) w]
puts $report $summary
close $report
puts $summary
exit [expr {$verdict ne "pass"}]
