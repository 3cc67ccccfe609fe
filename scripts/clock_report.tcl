# Clock insertion delay and skew

# Inputs: STAGE_INPUT (database), CLOCK_MODE (func, shift or capture), CLOCK_CORNER (slow, fast or
# typical), CLOCK_SPEF_DIR (the sign-off run's parasitics folder, with one SPEF per corner named after
# its cell library corner) and CLOCK_REPORT_FILE, to which the rows are appended. One session times one
# corner alone. An unrouted database may be timed on placement estimates by leaving CLOCK_SPEF_DIR empty.
source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

# Whether a net reaches a cell input or an output port
proc loaded {net} {
    foreach term [$net getITerms] { if {[$term isInputSignal]} { return 1 } }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { return 1 } }
    return 0
}

# Stop on a missing input
if {![info exists corner_lib($corner)]} { fail "no corner $corner" }
set spef ""
if {$spef_dir ne ""} {
    set spef $spef_dir/[string map {sky130_fd_sc_hd__ {}} [file rootname [file tail $corner_lib($corner)]]].spef
}
foreach file [list $::env(STAGE_INPUT) constraints/$mode.sdc {*}$spef] {
    if {![file exists $file]} { fail "$file is missing" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take parasitics from the sign-off run's SPEF, or from the placement where the design is unrouted
# The router's own extraction is not used, since its nominal rules read less insertion delay than the
# sign-off extraction that the trees are balanced to.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set mismatched 0
if {$spef ne ""} {
    # Keep the warnings of reading, which name what the SPEF holds and the database lacks
    utl::teeStringBegin
    set error [catch {read_spef $spef} message]
    set printed [split [utl::teeStringEnd] "\n"]
    if {$error} { fail "$spef does not read: $message" }
    set unknown [lsearch -all -inline -regexp $printed {^\[(WARNING|ERROR)}]

    # List the drivers whose nets lack parasitics, and keep the nets that reach a load
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set drivers {}
    set counted 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr counted $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend drivers $name
        } elseif {[string trim $line] ne ""} {
            fail "unread line in the annotation report: $line"
        }
    }
    if {[llength $drivers] != $counted} { fail "the annotation report lists [llength $drivers] of $counted drivers" }
    set bare {}
    foreach name $drivers {
        # A port is a pin of the timer's top instance, but no instance pin of the database
        set pin [sta::find_pin $name]
        set term [expr {$pin ne "NULL" ? [sta::sta_to_db_pin $pin] : "NULL"}]
        if {$term eq "NULL"} { set term [$block findBTerm $name] }
        if {$term eq "NULL"} { fail "the annotation report names $name, which the database lacks" }
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[loaded $net]} { dict set bare [$net getName] 1 }
    }
    set bare [dict keys $bare]
    set mismatched [expr {[llength $bare] + [llength $unknown]}]
    set loaded 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { incr loaded [loaded $net] }
    }
    puts "clock_report: $mode at $corner, parasitics from $spef, [llength $bare] of $loaded loaded nets without them,\
        [llength $unknown] warnings on reading"
    if {[llength $bare]} {
        puts "clock_report: FAIL: [llength $bare] loaded nets of [file tail $::env(STAGE_INPUT)] have no parasitics\
            in [file tail $spef], among them [join [lrange $bare 0 4] {, }]"
    }
    if {[llength $unknown]} {
        puts "clock_report: FAIL: [llength $unknown] warnings on reading [file tail $spef], the first: [lindex $unknown 0]"
    }
} elseif {$routed} {
    fail "[file tail $::env(STAGE_INPUT)] is routed, so CLOCK_SPEF_DIR must name the sign-off run's parasitics"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clock_report: $mode at $corner, parasitics from placement estimates, since the design is unrouted and no SPEF is given"
}
sta::worst_slack -max

proc driver {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}
proc loads {net} {
    set found {}
    foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend found $term } }
    return $found
}
proc output_net {inst} {
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return [$term getNet] } }
    return ""
}
# Input through which a driver passes the clock: its clock pin, else its only signal input
proc clock_input {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] eq "CLOCK"} { return $term }
        lappend inputs $term
    }
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    return ""
}
proc has_output {inst} {
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return 1 } }
    return 0
}
proc passes_clock {term} {
    set master [[$term getInst] getMaster]
    set name [$master getName]
    if {[string match *dlclkp* $name]} { return [expr {[[$term getMTerm] getName] eq "CLK"}] }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}
}

# Collect the clock pins behind a net, through buffers, inverters, delay cells and clock gates
proc clock_sinks {net {stop {}}} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [loads $net] {
            set inst [$term getInst]
            if {[$inst getName] in $stop} continue
            # An antenna diode drives nothing and holds nothing, so it is no sink
            if {![has_output $inst] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} continue
            if {[passes_clock $term]} {
                # A gate with an open output, left by the antenna repair, ends the branch
                set next [output_net [$term getInst]]
                if {$next ne "" && $next ne "NULL"} { lappend queue $next }
            } else {
                lappend found $term
            }
        }
    }
    return $found
}

# {clock {early late}} of rising clock edges at a pin, in ns
proc arrivals {term} {
    set vertex [lindex [[sta::db_to_sta_pin $term] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                dict set found $clock $side [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    return $found
}

# Find the domains: each begins at a mux that scan_clk feeds, and is named by the functional clock
# port behind the mux's other input. The controller's own registers stand before the mux.
set scan_root [[$block findBTerm scan_clk] getNet]
set muxes {}
foreach term [clock_sinks $scan_root] { lappend muxes [$term getInst] }
set groups {}
foreach mux $muxes {
    set functional [$mux findITerm A0]
    if {$functional eq "NULL"} {
        puts stderr "clock_report: [$mux getName] ([[$mux getMaster] getName]), which scan_clk reaches, is no clock mux"
        exit 1
    }
    set net [$functional getNet]
    while {[llength [$net getBTerms]] == 0} {
        set output [driver $net]
        if {$output eq ""} {
            puts stderr "clock_report: net [$net getName] before [$mux getName] has no driver"
            exit 1
        }
        set input [clock_input [$output getInst]]
        if {$input eq ""} {
            puts stderr "clock_report: [[$output getInst] getName] ([[[$output getInst] getMaster] getName]) before [$mux getName] has no clock input to follow"
            exit 1
        }
        set net [$input getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    dict set groups $port [list tree [clock_sinks [output_net $mux]]]
    set controller [lmap term [clock_sinks $net [lmap other $muxes { $other getName }]] {
        expr {[[[$term getInst] getMaster] isSequential] ? $term : [continue]}
    }]
    if {[llength $controller]} { dict set groups "$port controller" [list controller $controller] }
}

# Measure each group for every clock that reaches it in this mode
# Times are midway between the early and the late arrival, which takes the on-chip variation derates out.
# Skew is held to its limit in the trees alone: the controller's registers are clocked at the pin.
set rows {}
set over 0
dict for {group members} $groups {
    lassign $members kind terms
    set times {}
    foreach term $terms {
        dict for {clock sides} [arrivals $term] {
            if {![dict exists $sides min] || ![dict exists $sides max]} continue
            dict lappend times $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
        }
    }
    if {![dict size $times]} {
        puts stderr "clock_report: no clock reaches the [llength $terms] sinks of $group in $mode"
        incr over
        continue
    }
    dict for {clock values} $times {
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        set skew [expr {$latest - $earliest}]
        set state ok
        if {$latest > $limit_insertion_ns || ($kind eq "tree" && $skew > $limit_skew_ns)} {
            set state over
            incr over
        }
        if {[llength $values] < [llength $terms]} {
            set state "$state;untimed=[expr {[llength $terms] - [llength $values]}]"
        }
        lappend rows [list $mode $corner [join $group _] $clock [llength $values] \
            [format %.3f $latest] [format %.3f $earliest] [format %.3f $skew] $state]
    }
}

# Print the rows and append them to the report
set header [list mode corner domain clock sinks insertion_ns earliest_ns skew_ns state]
puts [join $header "\t"]
foreach row $rows { puts [join $row "\t"] }
if {[info exists ::env(CLOCK_REPORT_FILE)]} {
    set report [open $::env(CLOCK_REPORT_FILE) a]
    foreach row $rows { puts $report [join $row "\t"] }
    close $report
}
puts "clock_report: limits $limit_insertion_ns ns insertion, $limit_skew_ns ns skew; $over over"
exit [expr {$over > 0 || $mismatched > 0}]
