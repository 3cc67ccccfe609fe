# Power breakdown by unit and class

source flow/settings.tcl
source flow/settings_backend.tcl

proc fail {message} {
    puts stderr "power_breakdown: FAIL: $message"
    exit 1
}

proc say {message} {
    puts "power_breakdown: $message"
    flush stdout
}

proc plain {name} {
    string map {\\ {}} $name
}

proc add {name amount} {
    upvar 1 $name value
    if {![info exists value]} { set value 0 }
    set value [expr {$value + $amount}]
}

# Check the inputs
set input_names {BREAKDOWN_DATABASE BREAKDOWN_SPEF BREAKDOWN_SIGNOFF_TABLE BREAKDOWN_LOAD_TABLE BREAKDOWN_IDLE_TABLE
    BREAKDOWN_IDLE_REPORT POWER_LOAD_ACTIVITY POWER_IDLE_ACTIVITY}
foreach name [list {*}$input_names POWER_SCOPE BREAKDOWN_OUT] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name $input_names {
    set path $::env($name)
    if {![file isfile $path] || ![file readable $path]} { fail "$name: $path is missing or unreadable" }
}
set database $::env(BREAKDOWN_DATABASE)
set out $::env(BREAKDOWN_OUT)
file mkdir $out
set windows {load idle}
set sources {signoff load idle}
set activity(load) $::env(POWER_LOAD_ACTIVITY)
set activity(idle) $::env(POWER_IDLE_ACTIVITY)
set table_path(signoff) $::env(BREAKDOWN_SIGNOFF_TABLE)
set table_path(load) $::env(BREAKDOWN_LOAD_TABLE)
set table_path(idle) $::env(BREAKDOWN_IDLE_TABLE)

# Typical corner with the sign-off's wires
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
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(BREAKDOWN_SPEF)
say "[file tail $database], [file tail $corner_lib(typical)], SPEF [file tail $::env(BREAKDOWN_SPEF)]"

# Sort the masters into kinds
# Physical cells are known by their LEF class, and the rest by their Liberty view.
set mux_function {(A0*!S)+(A1*S)}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set functions($name) {}
        switch [$master getType] {
            CORE_WELLTAP { set kind tap }
            CORE_ANTENNACELL { set kind diode }
            CORE_SPACER { set kind [expr {[string match *decap* $name] ? "decap" : "fill"}] }
            BLOCK { set kind sram }
            default {
                set cell [get_lib_cells -quiet */$name]
                if {[llength $cell] == 0} {
                    set kind none
                } elseif {[get_property $cell is_clock_gate]} {
                    set kind gate
                } elseif {[get_property $cell is_sequential]} {
                    set kind flop
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set kind repeater
                    set inverting($name) [get_property $cell is_inverter]
                } else {
                    set kind logic
                }
                foreach pin [get_lib_pins -quiet -of_objects $cell] {
                    set function [get_property $pin function]
                    if {[get_property $pin direction] ne "output" || $function eq ""} continue
                    if {$function eq $mux_function} { set kind mux }
                    # Write the function as a Tcl expression on truth tables held as integers
                    set expression [string map {* & + | ! ~} $function]
                    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
                    regsub -all {\m1\M} $expression {$mask} expression
                    dict set functions($name) [get_property $pin name] $expression
                }
            }
        }
        set master_kind($name) $kind
    }
}

# Clock pin of a flip-flop or clock gate master, from its Liberty view
proc clock_pin {master} {
    global clock_pin_of
    if {![info exists clock_pin_of($master)]} {
        set clock_pin_of($master) ""
        foreach pin [get_lib_pins -quiet -of_objects [get_lib_cells */$master]] {
            if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
                set clock_pin_of($master) [get_property $pin name]
            }
        }
    }
    return $clock_pin_of($master)
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return "NULL"
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc unit_of {name} {
    expr {[regexp {^(u_[^.]+)\.} $name -> unit] ? $unit : "top"}
}

# Collect the instances and nets
set instances {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master_kind($master) eq "none"} { fail "$name ($master) has no Liberty view" }
    dict set instances $name $inst
    set cell_of($name) $master
}
foreach net [$block getNets] {
    set net_exists([plain [$net getName]]) 1
}
say "[dict size $instances] instances, [array size net_exists] nets"

# Take the clock ports of the functional mode and every other input on a clock net
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$port getName] ni $clock_ports} {
        lappend clock_ports [$port getName]
    }
}
if {![llength $clock_ports]} { fail "no clock port in [file tail $database]" }

# Trace the clock nets from the ports through repeaters, muxes and clock gates
# A region is the part of a tree below one clock gate, or below its port where no gate stands. The
# functional clocks are traced first, so that the cells behind a test clock mux keep their regions.
set network {}
set gates {}
set sinks {}
set data_uses {}
foreach port $clock_ports {
    set queue [list [[$block findBTerm $port] getNet] $port]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net region]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set name [plain [$inst getName]]
            set pin [[$term getMTerm] getName]
            set kind $master_kind($cell_of($name))
            switch $kind {
                tap - diode - fill - decap { continue }
                sram - flop {
                    if {$kind eq "flop" && $pin ne [clock_pin $cell_of($name)]} {
                        dict set data_uses "$name/$pin" $port
                    } else {
                        dict lappend sinks $name $port
                        if {![info exists region_of($name)]} { set region_of($name) $region }
                    }
                    continue
                }
                gate {
                    if {$pin ne [clock_pin $cell_of($name)]} {
                        dict set data_uses "$name/$pin" $port
                        continue
                    }
                    dict lappend gates $name $port
                    set next_region [unit_of $name]
                }
                mux {
                    if {$pin eq "S"} {
                        dict set data_uses "$name/$pin" $port
                        continue
                    }
                    dict lappend network $name $port
                    set next_region $region
                }
                repeater {
                    dict lappend network $name $port
                    set next_region $region
                }
                default {
                    dict set data_uses "$name/$pin" $port
                    continue
                }
            }
            if {![info exists region_of($name)]} { set region_of($name) $region }
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue $next $next_region }
        }
    }
}
say "clock trace from [join $clock_ports {, }]: [dict size $network] repeaters and muxes, [dict size $gates] clock gates, [dict size $sinks] clock pins of registers and SRAMs"
if {[dict size $data_uses]} {
    say "clock nets also reach [dict size $data_uses] other pins, such as [lrange [dict keys $data_uses] 0 2]"
}

# Truth table of input index of count inputs, as an integer of 2^count bits
proc truth_input {count index} {
    global truth_inputs
    if {![info exists truth_inputs($count,$index)]} {
        set run [expr {1 << $index}]
        set ones [expr {(1 << $run) - 1}]
        set pattern 0
        for {set bit $run} {$bit < (1 << $count)} {incr bit [expr {2 * $run}]} {
            set pattern [expr {$pattern | ($ones << $bit)}]
        }
        set truth_inputs($count,$index) $pattern
    }
    return $truth_inputs($count,$index)
}

# Hold condition of a register, where the logic before D gives back Q
# The cone is searched at most this many cells deep and this many nets wide.
set cone_depth 5
set cone_inputs 14
# The cone before D is opened one cell deeper at a time. Where one of its nets is high or low exactly
# when D equals Q, that net is the enable. Where none is, the condition stays a function of the cone's inputs.
proc hold_condition {d_net q_net} {
    global cone_depth cone_inputs master_kind functions
    set q [plain [$q_net getName]]
    set found ""
    for {set depth 1} {$depth <= $cone_depth} {incr depth} {
        set cells {}
        set inputs {}
        set level_of {}
        set queue [list $d_net 0]
        while {[llength $queue]} {
            set queue [lassign $queue net level]
            set name [plain [$net getName]]
            if {[dict exists $level_of $name]} continue
            dict set level_of $name $level
            set term [expr {$name eq $q ? "" : [driver_term $net]}]
            if {$term eq "" || $level >= $depth || $master_kind([[[$term getInst] getMaster] getName]) ni {logic mux repeater}} {
                lappend inputs $name
                continue
            }
            set cell_inputs {}
            foreach input [[$term getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lappend cell_inputs [[$input getMTerm] getName] [plain [[$input getNet] getName]]
                lappend queue [$input getNet] [expr {$level + 1}]
            }
            dict set cells $name [list [[[$term getInst] getMaster] getName] [[$term getMTerm] getName] $cell_inputs]
        }
        if {[llength $inputs] > $cone_inputs} break
        if {$q ni $inputs} continue

        # Evaluate every net of the cone on all input values at once
        set count [llength $inputs]
        set mask [expr {(1 << (1 << $count)) - 1}]
        set truth {}
        foreach input $inputs index [lsearch -all $inputs *] {
            dict set truth $input [truth_input $count $index]
            if {$input eq $q} { set q_index $index }
        }
        set pending [lreverse [dict keys $cells]]
        while {[llength $pending]} {
            set waiting {}
            foreach net $pending {
                lassign [dict get $cells $net] master pin cell_inputs
                array unset value
                foreach {input input_net} $cell_inputs {
                    if {![dict exists $truth $input_net]} break
                    set value($input) [dict get $truth $input_net]
                }
                if {[array size value] * 2 != [llength $cell_inputs]} {
                    lappend waiting $net
                    continue
                }
                dict set truth $net [expr "([dict get $functions($master) $pin]) & $mask"]
            }
            if {[llength $waiting] == [llength $pending]} { return "" }
            set pending $waiting
        }

        # Hold where D equals Q for both values of Q
        set q_truth [dict get $truth $q]
        set same [expr {~([dict get $truth [plain [$d_net getName]]] ^ $q_truth) & $mask}]
        set offset [expr {1 << $q_index}]
        set low_half [expr {$same & ~$q_truth & ($same >> $offset) & $mask}]
        set hold [expr {$low_half | ($low_half << $offset)}]
        if {$hold == 0 || $hold == $mask} continue
        set best ""
        dict for {net pattern} $truth {
            if {$net eq $q} continue
            if {$pattern == $hold} {
                set polarity low
            } elseif {$pattern == (~$hold & $mask)} {
                set polarity high
            } else {
                continue
            }
            if {$best eq "" || [dict get $level_of $net] < [lindex $best 2]} {
                set best [list $net $polarity [dict get $level_of $net]]
            }
        }
        if {$best ne ""} { return [list net [lindex $best 0] [lindex $best 1]] }
        set found [list $hold $inputs $q_index $mask]
    }
    if {$found eq ""} { return "" }

    # Keep the inputs that the deepest condition depends on, and its table over them in name order
    lassign $found hold inputs q_index mask
    set support {}
    foreach input $inputs index [lsearch -all $inputs *] {
        if {$index == $q_index} continue
        set step [expr {1 << $index}]
        if {((($hold >> $step) ^ $hold) & ~[truth_input [llength $inputs] $index] & $mask) != 0} { lappend support [list $input $step] }
    }
    set support [lsort -index 0 $support]
    set table ""
    for {set minterm 0} {$minterm < (1 << [llength $support])} {incr minterm} {
        set position 0
        foreach entry $support bit [lsearch -all $support *] {
            if {($minterm >> $bit) & 1} { incr position [lindex $entry 1] }
        }
        append table [expr {($hold >> $position) & 1}]
    }
    return [list function [lmap entry $support { lindex $entry 0 }] $table]
}

# Find the enable registers, with a DE pin or with logic before D that gives back their own Q
set enable_of {}
set flops {}
dict for {name inst} $instances {
    if {$master_kind($cell_of($name)) ne "flop"} continue
    lappend flops $name
    set d_term [$inst findITerm D]
    set de_term [$inst findITerm DE]
    set q_term [$inst findITerm Q]
    if {$de_term ne "NULL" && [$de_term getNet] ne "NULL"} {
        dict set enable_of $name [list DE [plain [[$de_term getNet] getName]] high ""]
        continue
    }
    if {$d_term eq "NULL" || $q_term eq "NULL" || [$d_term getNet] eq "NULL" || [$q_term getNet] eq "NULL"} continue
    set condition [hold_condition [$d_term getNet] [$q_term getNet]]
    if {$condition eq ""} continue
    # The cell that drives D takes part in holding when Q enters it
    set holder ""
    set driver [driver_term [$d_term getNet]]
    if {$driver ne ""} {
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq [$q_term getNet]} { set holder [plain [[$driver getInst] getName]] }
        }
    }
    lassign $condition kind enable polarity
    if {$kind eq "net"} {
        set through [expr {$holder ne "" && $master_kind($cell_of($holder)) eq "mux" ? "mux" : "logic"}]
        dict set enable_of $name [list $through $enable $polarity $holder]
    } else {
        dict set enable_of $name [list function $enable $polarity $holder]
    }
}
set enable_kinds {}
dict for {name enable} $enable_of { dict incr enable_kinds [lindex $enable 0] }
say "[llength $flops] flip-flops, [dict size $enable_of] of them enable registers ([join [lmap {kind count} $enable_kinds { format {%d %s} $count $kind }] {, }])"

# Class of every instance
dict for {name inst} $instances {
    set kind $master_kind($cell_of($name))
    if {$kind in {tap diode fill decap}} {
        set class($name) physical
    } elseif {$kind eq "sram"} {
        set class($name) sram
    } elseif {$kind eq "gate"} {
        set class($name) clock_gate
    } elseif {$kind eq "flop"} {
        set class($name) [expr {[dict exists $enable_of $name] ? "flop_enable" : "flop_other"}]
    } elseif {[dict exists $network $name]} {
        set class($name) clock_network
    } else {
        set class($name) combinational
    }
    set unit($name) [unit_of $name]
}

# Register and SRAM clock pins below a clock net
proc pins_below {net} {
    global pins_of_net sinks network gates
    if {[info exists pins_of_net($net)]} { return $pins_of_net($net) }
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set name [plain [[$term getInst] getName]]
        if {[dict exists $sinks $name]} {
            lappend found $name
        } elseif {[dict exists $network $name] || [dict exists $gates $name]} {
            set next [output_net [$term getInst]]
            if {$next ne "NULL"} { lappend found {*}[pins_below $next] }
        }
    }
    set pins_of_net($net) [lsort -unique $found]
    return $pins_of_net($net)
}

# Owner of the cells that synthesis named without a unit
# A logic cell takes the unit of the nearest registers that it feeds, found level by level back from
# their inputs, and a clock cell the one unit whose clock pins lie below it.
dict for {name inst} $instances {
    set owner($name) $unit($name)
}

# Start from the register and SRAM inputs but their clocks, so that each net votes for the units it loads
set level {}
dict for {name inst} $instances {
    if {$class($name) ni {flop_enable flop_other sram} || $unit($name) eq "top"} continue
    set clock [expr {$class($name) eq "sram" ? "" : [clock_pin $cell_of($name)]}]
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getName] eq $clock} continue
        dict update level [$term getNet] votes { dict incr votes $unit($name) }
    }
}

# Give each net and its driver the unit with the most votes, and pass it on to the driver's inputs
set owned_nets {}
while {[dict size $level]} {
    set next_level {}
    dict for {net votes} $level {
        if {[dict exists $owned_nets $net]} continue
        set best ""
        dict for {candidate number} $votes {
            if {$best eq "" || $number > [dict get $votes $best]} { set best $candidate }
        }
        dict set owned_nets $net $best
        set driver [driver_term $net]
        if {$driver eq ""} continue
        set name [plain [[$driver getInst] getName]]
        if {$class($name) ne "combinational" || $owner($name) ne "top"} continue
        set owner($name) $best
        foreach term [[$driver getInst] getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL" || [dict exists $owned_nets [$term getNet]]} continue
            dict update next_level [$term getNet] votes { dict incr votes $best }
        }
    }
    set level $next_level
}

# Give a clock cell the unit whose clock pins lie below it, where there is only one
foreach name [concat [dict keys $network] [dict keys $gates]] {
    set next [output_net [dict get $instances $name]]
    if {$next eq "NULL"} continue
    set below [lsort -unique [lmap pin [pins_below $next] { set unit($pin) }]]
    if {[llength $below] == 1 && $below ne "top"} { set owner($name) $below }
}

set classes {flop_enable flop_other combinational clock_network clock_gate physical sram}
set cell_classes [lrange $classes 0 end-1]

# Read a power table, in W, with the sign-off's columns
proc read_table {source path} {
    global instances cell_of power
    set channel [open $path]
    set header [gets $channel]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "[file tail $path]: unexpected header: $header"
    }
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} { fail "[file tail $path]: unread line: $line" }
        lassign $fields name cell
        if {![info exists cell_of($name)]} { fail "[file tail $path]: $name is not in the database" }
        if {$cell ne $cell_of($name)} { fail "[file tail $path]: $name is $cell, the database has $cell_of($name)" }
        foreach value [lrange $fields 2 end] {
            if {![string is double -strict $value]} { fail "[file tail $path]: unread line: $line" }
        }
        set power($source,$name) [lrange $fields 2 end]
        incr rows
    }
    close $channel
    if {$rows != [dict size $instances]} {
        fail "[file tail $path] holds $rows instances, the database [dict size $instances]"
    }
}
foreach source $sources {
    read_table $source $table_path($source)
    say "$source: [file tail $table_path($source)] read"
}

# Sum by unit and class, in mW, with units by name and by owner
set views {name owner}
set parts {internal switching leakage total}
set units(name) {}
set units(owner) {}
dict for {name inst} $instances {
    foreach view $views {
        set unit_name [expr {$view eq "name" ? $unit($name) : $owner($name)}]
        set key "$view,$unit_name,$class($name)"
        dict incr cells $key
        if {$unit_name ni $units($view)} { lappend units($view) $unit_name }
        foreach source $sources {
            foreach part $parts value $power($source,$name) { add sum($source,$key,$part) [expr {1e3 * $value}] }
        }
    }
}
set units(name) [lsort $units(name)]
set units(owner) [lsort $units(owner)]
set all_units $units(name)

proc total {source units_wanted classes_wanted {view name} {part total}} {
    global sum
    set value 0.0
    foreach unit $units_wanted {
        foreach class $classes_wanted {
            if {[info exists sum($source,$view,$unit,$class,$part)]} { set value [expr {$value + $sum($source,$view,$unit,$class,$part)}] }
        }
    }
    return $value
}

proc count {units_wanted classes_wanted {view name}} {
    global cells
    set value 0
    foreach unit $units_wanted {
        foreach class $classes_wanted {
            if {[dict exists $cells "$view,$unit,$class"]} { incr value [dict get $cells "$view,$unit,$class"] }
        }
    }
    return $value
}

# Compare the windows' standard-cell totals with the idle-power run's result
set match_limit 0.001
set channel [open $::env(BREAKDOWN_IDLE_REPORT)]
set report [read $channel]
close $channel
if {![regexp {idle ([0-9.]+) mW, sustained ([0-9.]+) mW} $report -> reported(idle) reported(load)]} {
    fail "[file tail $::env(BREAKDOWN_IDLE_REPORT)] gives no idle and sustained power"
}
foreach window $windows {
    set cells_mw [total $window $all_units $cell_classes]
    set error [expr {abs($cells_mw - $reported($window)) / $reported($window)}]
    if {$error > $match_limit} {
        fail "$window: the instances sum to [format %.3f $cells_mw] mW of standard cells, the idle-power run gave $reported($window) mW"
    }
    say "$window: standard cells [format %.3f $cells_mw] mW, the idle-power run gave $reported($window) mW"
}

# Read the toggles of every net in the design's scope of a SAIF
proc read_saif {path scope} {
    global net_exists
    set channel [open $path]
    set stack {}
    set duration 0
    set nets {}
    set unknown {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
        if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
            lappend stack [plain $name]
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
        if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown_time toggles]} {
            fail "[file tail $path]: unread line: $line"
        }
        set name [plain $name]
        if {![info exists net_exists($name)]} {
            lappend unknown $name
            continue
        }
        dict set nets $name [list $low $high $unknown_time $toggles]
    }
    close $channel
    if {![dict size $nets]} { fail "[file tail $path] names no net of the database in $scope" }
    if {[llength $unknown]} {
        fail "[file tail $path]: [llength $unknown] nets are not in the database, such as [lrange $unknown 0 2]"
    }
    if {$duration == 0} { fail "[file tail $path] gives no duration" }
    return [list $duration $nets]
}
foreach window $windows {
    lassign [read_saif $activity($window) [string map {/ .} $::env(POWER_SCOPE)]] duration($window) toggles($window)
    say "$window: [file tail $activity($window)], [dict size $toggles($window)] nets over [format %.1f [expr {$duration($window) * 1e-6}]] us"
}

proc net_toggles {window net} {
    global toggles activity
    if {![dict exists $toggles($window) $net]} { fail "[file tail $activity($window)] has no net $net" }
    return [dict get $toggles($window) $net]
}

proc high_fraction {window net} {
    lassign [net_toggles $window $net] low high
    expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}
}

# Share the power of each clock cell evenly over the register and SRAM clock pins below it
foreach name [concat [dict keys $network] [dict keys $gates]] {
    set next [output_net [dict get $instances $name]]
    set below [expr {$next eq "NULL" ? {} : [pins_below $next]}]
    if {![llength $below]} continue
    foreach source $sources {
        set share [expr {1e3 * [lindex $power($source,$name) 3] / [llength $below]}]
        foreach pin $below { add tree($source,$pin) $share }
    }
}

# Clock rate of every register in each window, in cycles per second, from its clock net
set clock_net_of {}
foreach name $flops {
    set term [[dict get $instances $name] findITerm [clock_pin $cell_of($name)]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [plain [[$term getNet] getName]]
    dict set clock_net_of $name $net
    foreach window $windows {
        set rate($window,$name) [expr {[lindex [net_toggles $window $net] 3] / 2.0 / ($duration($window) * 1e-12)}]
    }
}

# Clock-only energy of the registers on which nothing but the clock toggles in either window
set quiet {}
foreach name $flops {
    if {![dict exists $clock_net_of $name] || $rate(load,$name) == 0.0} continue
    set still 1
    foreach term [[dict get $instances $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$term getMTerm] getName] eq [clock_pin $cell_of($name)]} continue
        foreach window $windows {
            if {[lindex [net_toggles $window [plain [$net getName]]] 3] != 0} { set still 0 }
        }
    }
    if {$still} { dict lappend quiet $cell_of($name) $name }
}
set quiet_rows {}
dict for {master members} $quiet {
    set signoff_w 0.0
    set load_w 0.0
    set energy 0.0
    foreach name $members {
        set signoff_w [expr {$signoff_w + [lindex $power(signoff,$name) 0]}]
        set load_w [expr {$load_w + [lindex $power(load,$name) 0]}]
        set energy [expr {$energy + [lindex $power(load,$name) 0] / $rate(load,$name)}]
    }
    set members_count [llength $members]
    set clock_energy($master) [expr {1e12 * $energy / $members_count}]
    lappend quiet_rows [list $master $members_count [expr {1e6 * $signoff_w / $members_count}] \
        [expr {1e6 * $load_w / $members_count}] $clock_energy($master)]
}
set quiet_rows [lsort -index 0 $quiet_rows]
say "clock-only power from [llength [concat {*}[dict values $quiet]]] registers of [dict size $quiet] cell types"

proc register_clock_energy {master} {
    global clock_energy
    if {[info exists clock_energy($master)]} { return $clock_energy($master) }
    # A cell type without a quiet register takes the mean of its other drive strengths
    regsub {_[0-9]+$} $master {} family
    set values [lmap {other value} [array get clock_energy] { expr {[string match ${family}_* $other] ? $value : [continue]} }]
    if {![llength $values]} { fail "no register of $family is quiet in both windows, so its clock energy is unknown" }
    set clock_energy($master) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return $clock_energy($master)
}

# Read an internal power table of a Liberty cell, as {index_1 index_2 values}
proc liberty_tables {path cell_name} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "cell (\"$cell_name\")" $text]
    if {$start < 0} { fail "[file tail $path] has no cell $cell_name" }
    set depth 0
    set open_at [string first "\{" $text $start]
    for {set at $open_at} {$at < [string length $text]} {incr at} {
        set character [string index $text $at]
        if {$character eq "\{"} { incr depth } elseif {$character eq "\}"} { incr depth -1 }
        if {$depth == 0} break
    }
    set cell_text [string range $text $open_at $at]
    set tables {}
    foreach pin {CLK GCLK} {
        set pin_at [string first "pin (\"$pin\")" $cell_text]
        set power_at [string first "internal_power ()" $cell_text $pin_at]
        if {$pin_at < 0 || $power_at < 0} { fail "[file tail $path]: $cell_name has no internal power on $pin" }
        foreach edge {rise fall} {
            set table_at [string first "${edge}_power (" $cell_text $power_at]
            set end [string first "\}" $cell_text $table_at]
            set table_text [string map {\\ {} \n { }} [string range $cell_text $table_at $end]]
            set axes {}
            foreach axis {index_1 index_2} {
                lappend axes [expr {[regexp "$axis\\(\"(\[^\"\]*)\"\\)" $table_text -> numbers] ? [split [string map {{ } {}} $numbers] ,] : {}}]
            }
            regexp {values\((.*)\);} $table_text -> numbers
            set rows [lmap row [regexp -all -inline {"[^"]*"} $numbers] { split [string map {\" {} { } {}} $row] , }]
            dict set tables $pin $edge [list {*}$axes $rows]
        }
    }
    return $tables
}

# Look up a table at x (index_1) and y (index_2), linear between and beyond its points
proc bracket {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && $value > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    list $i [expr {($value - $low) / ($high - $low)}]
}

proc table_lookup {table x {y 0.0}} {
    lassign $table index_1 index_2 rows
    lassign [bracket $index_1 $x] i u
    if {![llength $index_2]} {
        set row [lindex $rows 0]
        return [expr {[lindex $row $i] + $u * ([lindex $row [expr {$i + 1}]] - [lindex $row $i])}]
    }
    lassign [bracket $index_2 $y] j v
    set a [lindex $rows $i $j]
    set b [lindex $rows $i [expr {$j + 1}]]
    set c [lindex $rows [expr {$i + 1}] $j]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}
}

# Internal energy of the clock gate per clock cycle, in pJ, at an input slew in ns and a load in pF
set gate_master sky130_fd_sc_hd__sdlclkp_4
set gate_tables [liberty_tables $corner_lib(typical) $gate_master]
set gate_pin_cap [get_property [get_lib_pins */$gate_master/[clock_pin $gate_master]] capacitance]
set channel [open $corner_lib(typical)]
regexp {nom_voltage : ([0-9.]+)} [read $channel 20000] -> voltage
close $channel
proc gate_energy {slew load} {
    global gate_tables
    set closed [expr {[table_lookup [dict get $gate_tables CLK rise] $slew] + [table_lookup [dict get $gate_tables CLK fall] $slew]}]
    set open [expr {[table_lookup [dict get $gate_tables GCLK rise] $slew $load] + [table_lookup [dict get $gate_tables GCLK fall] $slew $load]}]
    list $closed $open
}

# Group the enable registers by their enable
# A group is a net with its polarity, or a condition on several nets with its table over them. Its
# source is the net before any repeaters that the layout put on the enable, with the polarity that
# inverters among them give it.
proc enable_source {net polarity} {
    global block master_kind inverting
    set seen {}
    while {![dict exists $seen $net]} {
        dict set seen $net 1
        set db_net [$block findNet $net]
        if {$db_net eq "NULL"} break
        set driver [driver_term $db_net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master_kind($master) ne "repeater"} break
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input [plain [[$term getNet] getName]] }
        }
        if {$input eq ""} break
        set net $input
        if {$inverting($master)} { set polarity [expr {$polarity eq "high" ? "low" : "high"}] }
    }
    list $net $polarity
}

set groups {}
set source_groups {}
dict for {name enable} $enable_of {
    lassign $enable kind net polarity
    if {$kind eq "function"} {
        set key [list function $net $polarity]
        set source_key $key
    } else {
        set key [list net $net $polarity]
        set source_key [list net {*}[enable_source $net $polarity]]
    }
    dict lappend groups $key $name
    dict lappend source_groups $source_key $name
    set source_of($key) $source_key
}

# Estimate of the fraction of time that a register loads, taking the nets as independent where the
# condition has several
proc enable_fraction {window key} {
    lassign $key kind nets table
    if {$kind eq "net"} {
        set high [high_fraction $window $nets]
        return [expr {$table eq "high" ? $high : 1.0 - $high}]
    }
    # Chance of each minterm, the first net in its lowest bit
    set chances {1.0}
    foreach net $nets {
        set high [high_fraction $window $net]
        set chances [concat [lmap chance $chances { expr {$chance * (1.0 - $high)} }] [lmap chance $chances { expr {$chance * $high} }]]
    }
    set load 0.0
    foreach chance $chances bit [split $table ""] {
        if {$bit eq "0"} { set load [expr {$load + $chance}] }
    }
    return $load
}

# Figures of one group, with the clock gate that would stand in front of it in each window
proc group_row {key members} {
    global enable_of unit cell_of windows sources power tree instances rate voltage gate_pin_cap
    lassign $key kind nets polarity
    set row [dict create kind [join [lsort -unique [lmap name $members { lindex [dict get $enable_of $name] 0 }]] ,]]
    dict set row enable [join $nets +]
    dict set row polarity [expr {$kind eq "net" ? $polarity : "table $polarity"}]
    dict set row registers [llength $members]
    dict set row unit [join [lsort -unique [lmap name $members { set unit($name) }]] ,]
    set masters {}
    foreach name $members { dict incr masters $cell_of($name) }
    dict set row cells [join [lmap {master number} $masters { format %s:%d [string map {sky130_fd_sc_hd__ {}} $master] $number }] ,]
    foreach window $windows {
        dict set row ${window}_enable [enable_fraction $window $key]
        dict set row ${window}_toggles [tcl::mathop::+ {*}[lmap net $nets { lindex [net_toggles $window $net] 3 }]]
    }
    foreach source $sources {
        set flop_mw 0.0
        set holder_mw 0.0
        set tree_mw 0.0
        foreach name $members {
            set flop_mw [expr {$flop_mw + 1e3 * [lindex $power($source,$name) 3]}]
            set holder [lindex [dict get $enable_of $name] 3]
            if {$holder ne ""} { set holder_mw [expr {$holder_mw + 1e3 * [lindex $power($source,$holder) 3]}] }
            if {[info exists tree($source,$name)]} { set tree_mw [expr {$tree_mw + $tree($source,$name)}] }
        }
        dict set row ${source}_flop_mw $flop_mw
        dict set row ${source}_mux_mw $holder_mw
        dict set row ${source}_tree_mw $tree_mw
    }

    # The gate pays its own clock pin on every cycle and its output while open, and saves the
    # registers' clock pins while closed
    set slew 0.0
    set load 0.0
    set per_register 0.0
    foreach name $members {
        set pin_name [clock_pin $cell_of($name)]
        set pin [sta::db_to_sta_pin [[dict get $instances $name] findITerm $pin_name]]
        set slew [expr {$slew + [get_property $pin slew_max]}]
        set cap [get_property [get_lib_pins */$cell_of($name)/$pin_name] capacitance]
        set load [expr {$load + $cap}]
        set per_register [expr {$per_register + [register_clock_energy $cell_of($name)] + $cap * $voltage * $voltage}]
    }
    set slew [expr {$slew / [llength $members]}]
    dict set row clock_slew_ns $slew
    lassign [gate_energy $slew $load] closed open
    foreach window $windows {
        set clock_rate [expr {[tcl::mathop::+ {*}[lmap name $members { set rate($window,$name) }]] / [llength $members]}]
        set enabled [dict get $row ${window}_enable]
        set cost [expr {$closed + $gate_pin_cap * $voltage * $voltage + $enabled * $open}]
        set saved [expr {(1.0 - $enabled) * $per_register}]
        dict set row ${window}_clock_mhz [expr {$clock_rate * 1e-6}]
        dict set row ${window}_gate_cost_mw [expr {$cost * 1e-12 * $clock_rate * 1e3}]
        dict set row ${window}_gate_saving_mw [expr {$saved * 1e-12 * $clock_rate * 1e3}]
        dict set row ${window}_gate_net_mw [expr {($saved - $cost) * 1e-12 * $clock_rate * 1e3}]
    }
    return $row
}

proc by_size {a b} {
    set order [expr {[dict get $b registers] - [dict get $a registers]}]
    expr {$order != 0 ? $order : [string compare [dict get $a enable] [dict get $b enable]]}
}

set group_rows {}
dict for {key members} $groups {
    set row [group_row $key $members]
    lassign $source_of($key) - source source_polarity
    dict set row source [join $source +]
    dict set row source_registers [llength [dict get $source_groups $source_of($key)]]
    lappend group_rows $row
}
set group_rows [lsort -command by_size $group_rows]
set source_rows {}
dict for {key members} $source_groups {
    lappend source_rows [group_row $key $members]
}
set source_rows [lsort -command by_size $source_rows]
say "[llength $group_rows] enable groups by net, [llength $source_rows] by source"

# Write the tables
set channel [open [file join $out breakdown.tsv] w]
puts $channel [join {source view unit class cells internal_mw switching_mw leakage_mw total_mw} \t]
foreach source $sources {
    foreach view $views {
        foreach unit_name $units($view) {
            foreach class_name $classes {
                set key "$view,$unit_name,$class_name"
                if {![dict exists $cells $key]} continue
                puts $channel [join [list $source $view $unit_name $class_name [dict get $cells $key] \
                    {*}[lmap part $parts { format %.6f $sum($source,$key,$part) }]] \t]
            }
        }
    }
}
close $channel

set group_columns {kind enable polarity unit registers cells clock_slew_ns load_clock_mhz load_enable load_toggles
    idle_clock_mhz idle_enable idle_toggles signoff_flop_mw signoff_mux_mw load_flop_mw load_mux_mw load_tree_mw idle_flop_mw
    idle_mux_mw idle_tree_mw load_gate_cost_mw load_gate_saving_mw load_gate_net_mw idle_gate_cost_mw idle_gate_saving_mw
    idle_gate_net_mw}
foreach {file rows columns} [list enable_groups.tsv $group_rows [list {*}$group_columns source source_registers] \
    enable_sources.tsv $source_rows $group_columns] {
    set channel [open [file join $out $file] w]
    puts $channel [join $columns \t]
    foreach row $rows {
        set fields {}
        foreach column $columns {
            set value [dict get $row $column]
            if {[regexp {_mw$|_mhz$|_ns$|_enable$} $column]} { set value [format %.6g $value] }
            lappend fields $value
        }
        puts $channel [join $fields \t]
    }
    close $channel
}

set channel [open [file join $out enable_registers.tsv] w]
puts $channel [join {register unit cell kind enable polarity holder} \t]
foreach name [lsort [dict keys $enable_of]] {
    lassign [dict get $enable_of $name] kind enable polarity holder
    puts $channel [join [list $name $unit($name) $cell_of($name) $kind [join $enable +] $polarity $holder] \t]
}
close $channel

set channel [open [file join $out instance_classes.tsv] w]
puts $channel [join {instance cell unit owner class region} \t]
foreach name [lsort [dict keys $instances]] {
    set region [expr {[info exists region_of($name)] ? $region_of($name) : ""}]
    puts $channel [join [list $name $cell_of($name) $unit($name) $owner($name) $class($name) $region] \t]
}
close $channel

set channel [open [file join $out clock_only.tsv] w]
puts $channel [join {cell registers signoff_internal_uw load_internal_uw load_pj_per_cycle} \t]
foreach row $quiet_rows {
    puts $channel [join [list [lindex $row 0] [lindex $row 1] {*}[lmap value [lrange $row 2 end] { format %.4f $value }]] \t]
}
close $channel

# Readable tables, with the first column to the left and the rest to the right
proc print_table {channel title header rows} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
    }
    puts $channel "$title\n"
    foreach row [list $header {*}$rows] {
        set fields {}
        foreach field $row width $widths index [lsearch -all $row *] {
            lappend fields [format [expr {$index == 0 ? "%-${width}s" : "%${width}s"}] $field]
        }
        puts $channel [string trimright [join $fields "  "]]
    }
    puts $channel ""
}

proc mw {value} {
    format %.3f $value
}

set class_label [dict create flop_enable "enable registers" flop_other "other flip-flops" combinational combinational \
    clock_network "clock network" clock_gate "clock gates" physical "physical cells" sram "SRAMs"]
set text [open [file join $out power_breakdown.txt] w]
puts $text "Power breakdown of [file tail $database] at [file rootname [file tail $corner_lib(typical)]]\n"
puts $text "Sign-off: [file tail $table_path(signoff)] (the sign-off's workload activity)."
puts $text "Load and idle: [file tail $activity(load)] and [file tail $activity(idle)] on [file tail $::env(BREAKDOWN_SPEF)],\
    standard cells [mw [total load $all_units $cell_classes]] and [mw [total idle $all_units $cell_classes]] mW\
    (the idle-power run gave $reported(load) and $reported(idle) mW).\n"

# Power by class
set rows {}
foreach class_name $classes {
    if {$class_name eq "sram"} {
        lappend rows [list "standard cells" [count $all_units $cell_classes] {*}[lmap source $sources { mw [total $source $all_units $cell_classes] }]]
    }
    lappend rows [list [dict get $class_label $class_name] [count $all_units $class_name] {*}[lmap source $sources { mw [total $source $all_units $class_name] }]]
}
print_table $text "Power by class, mW" {class cells sign-off load idle} $rows
set physical_kinds {}
dict for {name inst} $instances {
    if {$class($name) eq "physical"} { dict incr physical_kinds $master_kind($cell_of($name)) }
}
puts $text "Physical cells: [join [lmap {kind number} $physical_kinds { format {%d %s} $number $kind }] {, }].\n"

# Power by unit and class
foreach view $views view_title {"by unit (instance name)" "by owner (instance name, else the unit that the cell feeds)"} {
    foreach source $sources title {"Sign-off power" "Load window" "Idle window"} {
        set rows {}
        foreach unit_name $units($view) {
            lappend rows [list $unit_name {*}[lmap class_name $cell_classes { mw [total $source $unit_name $class_name $view] }] \
                [mw [total $source $unit_name $cell_classes $view]] [mw [total $source $unit_name sram $view]]]
        }
        lappend rows [list all {*}[lmap class_name $cell_classes { mw [total $source $units($view) $class_name $view] }] \
            [mw [total $source $units($view) $cell_classes $view]] [mw [total $source $units($view) sram $view]]]
        print_table $text "$title $view_title and class, mW" {unit enable other combinational clock gates physical cells SRAMs} $rows
    }
}

# Clock network by region
foreach name [concat [dict keys $network] [dict keys $gates] [dict keys $sinks]] {
    set region $region_of($name)
    foreach table {sinks network gates} {
        if {[dict exists [set $table] $name]} { lappend region_clocks($region) {*}[dict get [set $table] $name] }
    }
    add region_pins($region) [dict exists $sinks $name]
    add region_cells($region) [expr {![dict exists $sinks $name]}]
    foreach source $sources {
        add region_power($source,$region) [expr {[dict exists $sinks $name] ? 0.0 : 1e3 * [lindex $power($source,$name) 3]}]
    }
}
set rows {}
set channel [open [file join $out clock_regions.tsv] w]
puts $channel [join {region clock cells pins signoff_mw load_mw idle_mw} \t]
foreach region [lsort [array names region_clocks]] {
    set clocks [join [lsort -unique $region_clocks($region)] ,]
    set values [lmap source $sources { set region_power($source,$region) }]
    puts $channel [join [list $region $clocks $region_cells($region) $region_pins($region) {*}[lmap value $values { format %.6f $value }]] \t]
    lappend rows [list $region $clocks $region_cells($region) $region_pins($region) {*}[lmap value $values { mw $value }]]
}
close $channel
print_table $text "Clock network and gates by region (below each gate, or below the port), mW" \
    {region clock cells pins sign-off load idle} $rows

# Enable registers by unit
dict for {name enable} $enable_of {
    add unit_registers($unit($name)) 1
    add unit_kind($unit($name),[lindex $enable 0]) 1
    foreach window $windows { add unit_power($unit($name),$window) [expr {1e3 * [lindex $power($window,$name) 3]}] }
}
set rows {}
foreach unit_name [lsort [array names unit_registers]] {
    set kinds [lmap kind {DE logic function} { expr {[info exists unit_kind($unit_name,$kind)] ? $unit_kind($unit_name,$kind) : 0} }]
    lappend rows [list $unit_name $unit_registers($unit_name) {*}$kinds [count $unit_name {flop_enable flop_other}] \
        [mw $unit_power($unit_name,load)] [mw $unit_power($unit_name,idle)]]
}
lappend rows [list all [dict size $enable_of] {*}[lmap kind {DE logic function} { expr {[dict exists $enable_kinds $kind] ? [dict get $enable_kinds $kind] : 0} }] \
    [llength $flops] [mw [total load $all_units flop_enable]] [mw [total idle $all_units flop_enable]]]
print_table $text "Enable registers by unit: DE pin, enable net found in the logic before D, or a condition on several nets" \
    {unit registers DE logic function flip-flops load_mW idle_mW} $rows

# Histograms of the groups
set size_bins {1 2 4 8 16 32 64}
set enable_bins {0.0 0.01 0.10 0.50}
proc bin_of {value bins} {
    set found 0
    foreach bound $bins index [lsearch -all $bins *] {
        if {$value >= $bound} { set found $index }
    }
    return $found
}
set size_labels {1 2-3 4-7 8-15 16-31 32-63 64+}
set enable_labels {0 "under 1%" 1-10% 10-50% "over 50%"}
foreach {rows_name title} {group_rows "by enable net" source_rows "by source, the enable before the layout's repeaters"} {
    array unset bin
    foreach label [concat $size_labels $enable_labels] {
        foreach column {groups registers load_flop_mw load_mux_mw load_tree_mw load_mw load_clock_mw idle_mw idle_clock_mw} {
            set bin($label,$column) 0
        }
    }
    foreach row [set $rows_name] {
        set label [lindex $size_labels [bin_of [dict get $row registers] $size_bins]]
        add bin($label,groups) 1
        add bin($label,registers) [dict get $row registers]
        foreach column {load_flop_mw load_mux_mw load_tree_mw} { add bin($label,$column) [dict get $row $column] }
        foreach window $windows {
            set fraction [dict get $row ${window}_enable]
            set label [lindex $enable_labels [expr {$fraction <= 0.0 ? 0 : 1 + [bin_of $fraction $enable_bins]}]]
            add bin($label,${window}_groups) 1
            add bin($label,${window}_registers) [dict get $row registers]
            add bin($label,${window}_mw) [dict get $row ${window}_flop_mw]
            add bin($label,${window}_clock_mw) [dict get $row ${window}_tree_mw]
        }
    }
    set rows [lmap label $size_labels {
        list $label $bin($label,groups) $bin($label,registers) {*}[lmap column {load_flop_mw load_mux_mw load_tree_mw} { mw $bin($label,$column) }]
    }]
    print_table $text "Enable groups $title, by size, load window, mW" {bits groups registers registers_mW hold_cells_mW clock_share_mW} $rows
    set rows [lmap label $enable_labels {
        set row [list $label]
        foreach window $windows {
            foreach column {groups registers} {
                lappend row [expr {[info exists bin($label,${window}_$column)] ? $bin($label,${window}_$column) : 0}]
            }
            foreach column {mw clock_mw} {
                lappend row [mw [expr {[info exists bin($label,${window}_$column)] ? $bin($label,${window}_$column) : 0.0}]]
            }
        }
        set row
    }]
    print_table $text "Enable groups $title, by the fraction of time enabled, mW" \
        {enable load_groups load_registers load_mW load_clock_share_mW idle_groups idle_registers idle_mW idle_clock_share_mW} $rows
}

# Share of the flip-flop and clock power on enable registers that seldom load
set low_enable 0.10
set low_registers 0
set low_flop 0.0
set low_tree 0.0
foreach row $group_rows {
    if {[dict get $row load_enable] >= $low_enable} continue
    incr low_registers [dict get $row registers]
    set low_flop [expr {$low_flop + [dict get $row load_flop_mw]}]
    set low_tree [expr {$low_tree + [dict get $row load_tree_mw]}]
}
set flop_clock [total load $all_units {flop_enable flop_other clock_network clock_gate}]
puts $text [format "Enable registers enabled under %.0f%% of the load window: %d registers, %s mW in the registers and %s mW\
    of clock network shared out to them, %.1f%% of the %s mW of flip-flops, clock network and clock gates.\n" \
    [expr {100 * $low_enable}] $low_registers [mw $low_flop] [mw $low_tree] [expr {100 * ($low_flop + $low_tree) / $flop_clock}] [mw $flop_clock]]
set low_share [expr {($low_flop + $low_tree) / $flop_clock}]

# Clock-only power
set rows [lmap row $quiet_rows {
    lassign $row master number signoff_uw load_uw energy
    list [string map {sky130_fd_sc_hd__ {}} $master] $number [format %.3f $signoff_uw] [format %.3f $load_uw] [format %.4f $energy]
}]
print_table $text "Clock-only power: registers on which nothing but the clock toggles in either window (internal power)" \
    {cell registers sign-off_uW load_uW load_pJ_per_cycle} $rows

# Clock gate estimate
set slews [lsort -real [lmap row $group_rows { dict get $row clock_slew_ns }]]
set slew [lindex $slews [expr {[llength $slews] / 2}]]
set register_master sky130_fd_sc_hd__sedfxtp_1
set register_cap [get_property [get_lib_pins */$register_master/[clock_pin $register_master]] capacitance]
set register_energy [expr {[register_clock_energy $register_master] + $register_cap * $voltage * $voltage}]
lassign [gate_energy $slew [expr {16 * $register_cap}]] closed open
puts $text [format "Clock gate %s at %s, input slew %.3f ns (the median at the groups' clock pins): %.4f pJ per cycle at its\
    clock pin, %.4f pJ more while open at 16 register loads, %.4f pJ to charge its clock pin. Each %s behind it saves\
    %.4f pJ per cycle while the gate is closed (clock-only internal energy and its clock pin).\n" \
    $gate_master [file rootname [file tail $corner_lib(typical)]] $slew $closed $open [expr {$gate_pin_cap * $voltage * $voltage}] \
    [string map {sky130_fd_sc_hd__ {}} $register_master] $register_energy]
set rows {}
foreach fraction {0.0 0.01 0.10 0.25 0.50 0.75} {
    set least ""
    for {set size 1} {$size <= 1024} {incr size} {
        lassign [gate_energy $slew [expr {$size * $register_cap}]] closed open
        if {$size * $register_energy * (1.0 - $fraction) > $closed + $gate_pin_cap * $voltage * $voltage + $fraction * $open} {
            set least $size
            break
        }
    }
    lappend rows [list [format %.0f%% [expr {100 * $fraction}]] [expr {$least eq "" ? "none" : $least}]]
}
print_table $text "Least group that pays for a gate, by enable fraction" {enable registers} $rows
set rows {}
foreach window $windows {
    foreach {rows_name title} {group_rows "by enable net" source_rows "by source"} {
        set paying [lmap row [set $rows_name] { expr {[dict get $row ${window}_gate_net_mw] > 0.0 ? $row : [continue]} }]
        set sizes [lmap row $paying { dict get $row registers }]
        set saved 0.0
        foreach row $paying { set saved [expr {$saved + [dict get $row ${window}_gate_net_mw]}] }
        lappend rows [list $window $title "[llength $paying] of [llength [set $rows_name]]" \
            [expr {[llength $sizes] ? [tcl::mathop::+ {*}$sizes] : 0}] [expr {[llength $sizes] ? [tcl::mathfunc::min {*}$sizes] : "none"}] [mw $saved]]
    }
}
print_table $text "Groups that would pay for a gate, and an estimate of the most that gating them all would save, mW" \
    {window groups paying registers smallest saving_mW} $rows
close $text
say "tables written to $out"
