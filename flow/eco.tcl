# Timing ECO on the routed positano_avg

source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# The typical corner is timed beside the others for the clock slew limit, which holds there
define_corners {*}$corners typical
foreach corner [concat $corners typical] {
    read_liberty -corner $corner $corner_lib($corner)
    read_liberty -corner $corner $sram_lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $flow_sdc
read_sdc $scan_ports_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]
# Extract the routed wires for each corner by its own rules, as sign-off does
proc extract_corners {} {
    extract_parasitics -ext_model_file $::fast_rc_rules -for_timing
    write_spef $::output.fast.spef
    extract_parasitics -ext_model_file $::slow_rc_rules -for_timing
    read_spef -corner fast $::output.fast.spef
}
proc hold_report {label} {
    set worst 1e9
    foreach corner $::corners {
        set slack [sta::worst_slack -min -scene $corner]
        set worst [expr {min($worst, $slack)}]
        puts "eco: $label, corner $corner hold WNS [format %.3f $slack] setup WNS [format %.3f [sta::worst_slack -max -scene $corner]]"
    }
    return $worst
}

extract_corners
foreach corner $corners {
    puts "eco: before, corner $corner setup WNS [format %.3f [sta::worst_slack -max -scene $corner]] hold WNS [format %.3f [sta::worst_slack -min -scene $corner]]"
}

# Hold cells that the repairs padded port paths with, from the longest delay down
# A cell is swapped only for one of the same or a smaller footprint, so that it stays legally placed.
proc shorter {master} {
    set ladder $::eco_delay_ladder
    set at [lsearch -exact $ladder $master]
    if {$at < 0 || $at == [llength $ladder] - 1} { return "" }
    return [lindex $ladder [expr {$at + 1}]]
}
proc hold_slack {inst} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        foreach end [find_timing_paths -path_delay min -through [sta::db_to_sta_pin $term] -group_path_count 1] {
            set worst [expr {min($worst, [$end slack] * 1e9)}]
        }
    }
    return $worst
}

# Shorten the hold cells on each setup path that misses, while hold keeps its margin at every corner
set swapped {}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1]
    set changed 0
    foreach path $paths {
        foreach pin [[$path path] pins] {
            if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || ![string match hold* [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            set next [shorter $master]
            if {$next eq ""} continue
            replace_cell [$inst getName] $next
            set slack [hold_slack $inst]
            if {$slack < $eco_hold_margin} {
                puts "eco: [$inst getName] kept as $master, hold slack [format %.3f $slack] ns as $next"
                replace_cell [$inst getName] $master
                continue
            }
            dict set swapped [$inst getName] 1
            incr changed
        }
    }
    puts "eco: pass $pass, [llength $paths] setup paths under $eco_setup_margin ns, $changed hold cells shortened"
    if {$changed == 0} break
}

# Repair slew on wires extracted by the slow rules, and legalize only the cells that the repair adds or resizes
# The nominal extraction above read 0.77 ns on south-band nets where sign-off's slow extraction read 1.13 ns.
extract_parasitics -ext_model_file $slow_rc_rules -for_timing

# Keep design repair off the reset trees, from each reset pin and synchronizer through the bypass mux and
# its buffers. Their paths from the reset pins are bounded at one core period in test mode, and on release
# 1.6's layout the repair strung 12 buffers in series on one branch of rst_core_n's tree, which then missed
# that bound by 3.7 ns (runs record R40). The layout stages repair these nets for slew.
proc buffer_tree_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    return $found
}
set reset_nets {}
foreach port {rst_core_n rst_smp_n rst_cfg_n} {
    foreach net [buffer_tree_nets [[$block findBTerm $port] getNet]] {
        lappend reset_nets $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match *__mux2_* [[$inst getMaster] getName]]} {
                lappend reset_nets {*}[buffer_tree_nets [[$inst findITerm X] getNet]]
            }
        }
    }
}
foreach net $reset_nets { set_dont_touch [get_nets [$net getName]] }
puts "eco: [llength $reset_nets] nets of the reset trees kept from design repair"

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin $eco_slew_margin

# Buffer each load that design repair left over the margin halfway along its wire
# These are routed wires that the repair only resizes for, such as a net that antenna repair lengthened.
extract_parasitics -ext_model_file $slow_rc_rules -for_timing
set_max_transition [expr {$constraint_max_transition * (1 - $eco_slew_margin / 100.0)}] [current_design]
report_check_types -max_slew -violators > $output.slew.rpt
set_max_transition $constraint_max_transition [current_design]
set source [open $output.slew.rpt]
set slew_report [read $source]
close $source
set over {}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
    dict set over $name 1
}
set halfway 0
foreach name [dict keys $over] {
    set load [$block findITerm $name]
    if {$load eq "NULL" || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
    set net [$load getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set dbu [$block getDbUnitsPerMicron]
    set middle [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins [sta::db_to_sta_pin $load] -location $middle -buffer_name eco_slew -net_name eco_slew
    incr halfway
}
puts "eco: [dict size $over] pins over [expr {100 - $eco_slew_margin}]% of the slew limit after design repair, $halfway buffered halfway"

# Legalize the cells whose master changed since the given record, keeping every other cell in place
proc legalize_changed {masters} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $::padded_masters -left 1 -right 1
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    return [dict keys $changed]
}

# Route the nets of the given cells again, and count the router's violations
proc reroute {names} {
    if {[llength $names] == 0} { return 0 }
    global_route -start_incremental
    foreach name $names {
        foreach term [[$::block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::output.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $::route_end_iteration -verbose 1
    drt::detailed_route_num_drvs
}

set repaired [legalize_changed $masters]
puts "eco: slew repair added or resized [llength $repaired] cells"
foreach name $repaired { dict set swapped $name 1 }

# Route the nets of the swapped and repaired cells again
set violations [reroute [dict keys $swapped]]
puts "eco: [dict size $swapped] cells swapped or repaired, $violations router violations"

# Repair slew again on the new routes, since a net routed again can come out longer than the wire that
# design repair sized its driver for: a buf_2 that the repair put on a 470 um net read 1.048 ns at ss in
# sign-off after its route, against the limit of 1 ns (runs record R29).
for {set round 1} {$round <= $eco_slew_rounds && $violations == 0} {incr round} {
    extract_parasitics -ext_model_file $slow_rc_rules -for_timing
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    repair_design -slew_margin $eco_slew_margin
    set resized [legalize_changed $masters]
    puts "eco: slew round $round on the new routes added or resized [llength $resized] cells"
    if {[llength $resized] == 0} break
    set violations [reroute $resized]
}

# Delay the leaf nets of clk_core whose registers come earliest, on the routed wires
# The tree stage balances on placement estimates. At seed 3 the routes made the writer's FIFO branch
# 0.27 ns earlier than estimated, so skew on the sign-off extraction came to 0.626 ns against the
# specification's 0.6 ns (runs record R35). A buffer in front of a leaf net's loads moves that net alone.
# The controllers' own registers, clocked at the pin ahead of the tree, and the clock gates are left out.
# The slow rules read this skew about 0.12 ns smaller than the sign-off extraction does, hence the target.
proc clock_arrival {term clock} {
    set vertex [lindex [[sta::db_to_sta_pin $term] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                lappend times [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    if {[llength $times] != 2} { return "" }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}
proc leaf_arrivals {clock} {
    set leaves {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        if {[string match $::controller_pattern [$inst getName]] || [string match *dlclkp* [$master getName]]} continue
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ne "CLOCK" || ![$term isInputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set time [clock_arrival $term $clock]
            if {$time ne ""} { dict lappend leaves [$net getName] $time }
        }
    }
    return $leaves
}
extract_parasitics -ext_model_file $slow_rc_rules -for_timing
set leaves [leaf_arrivals clk_core]
set all_times [concat {*}[dict values $leaves]]
set latest [tcl::mathfunc::max {*}$all_times]
set earliest [tcl::mathfunc::min {*}$all_times]
puts "eco: clk_core leaves from [format %.3f $earliest] to [format %.3f $latest] ns on the slow rules, skew [format %.3f [expr {$latest - $earliest}]]"
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set delayed 0
dict for {name times} $leaves {
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    if {$first >= $latest - $eco_skew_target || $last + $eco_skew_room >= $latest} continue
    set net [$block findNet $name]
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} continue
    set pins [lmap term [$net getITerms] { expr {[$term isInputSignal] ? [sta::db_to_sta_pin $term] : [continue]} }]
    lassign [$driver getAvgXY] found driver_x driver_y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_skew_buffer -load_pins $pins -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
        -buffer_name eco_skew -net_name eco_skew
    incr delayed
}
set skewed [legalize_changed $masters]
set violations [expr {$violations + [reroute $skewed]}]
extract_parasitics -ext_model_file $slow_rc_rules -for_timing
set all_times [concat {*}[dict values [leaf_arrivals clk_core]]]
puts "eco: $delayed leaf nets of clk_core delayed, $violations router violations; leaves now from\
    [format %.3f [tcl::mathfunc::min {*}$all_times]] to [format %.3f [tcl::mathfunc::max {*}$all_times]] ns"

# Report the register clock pins within the margin of the clock slew limit at the typical corner
# The typical corner is read on the nominal extraction, as sign-off reads it. Routing such a leaf again at twice
# the spacing gave it a longer route and 8 ps more (runs record R41), so the ECO leaves the leaves as routed.
extract_parasitics -ext_model_file $nom_rc_rules -for_timing
write_spef $output.typical.spef
extract_parasitics -ext_model_file $slow_rc_rules -for_timing
read_spef -corner typical $output.typical.spef
set_max_transition -clock_path [expr {$clock_slew_limit * (1 - $eco_clock_slew_margin / 100.0)}] [all_clocks]
report_check_types -max_slew -violators -digits 4 -scenes typical > $output.clock_slew.rpt
set_max_transition -clock_path $constraint_max_transition [all_clocks]
set source [open $output.clock_slew.rpt]
set clock_slew_report [read $source]
close $source
set slow_leaves {}
set worst_clock_slew 0
foreach {line name slew} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $clock_slew_report] {
    set term [$block findITerm $name]
    if {$term eq "NULL" || ![[[$term getInst] getMaster] isSequential]} continue
    if {[string match *dlclkp* [[[$term getInst] getMaster] getName]]} continue
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    dict set slow_leaves [[$term getNet] getName] 1
}
puts "eco: [dict size $slow_leaves] clock leaf nets with register pins over\
    [format %.1f [expr {$clock_slew_limit * (1000 - 10 * $eco_clock_slew_margin)}]] ps at the typical corner,\
    worst [format %.1f [expr {$worst_clock_slew * 1000}]] ps"

# Size the cells of setup paths that miss on the routed wires, then legalize and route them again
# Design repair buffers slew misses with no regard for timing, and a small buffer on a long wire can add
# a third of a nanosecond to a path that met before it; sizing alone keeps every other net as routed.
# The wires are extracted by the slow rules, as sign-off extracts them at ss, because the long paths to
# the scan ports read 0.1 ns later there than on the nominal rules.
extract_parasitics -ext_model_file $slow_rc_rules -for_timing
puts "eco: after slew repair, on the slow rules, setup WNS [format %.3f [sta::worst_slack -max -scene slow]]"
if {[sta::worst_slack -max -scene slow] < $eco_sizing_margin && $violations == 0} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    repair_timing -setup -setup_margin $eco_sizing_margin -sequence sizeup
    set sized [legalize_changed $masters]
    set violations [reroute $sized]
    puts "eco: setup repair sized [llength $sized] cells, $violations router violations"
}

# Repair the hold that the slew and setup changes broke, at every corner of the constraints, and route again
# The constraints leave scan_en free, so the shift paths are timed beside the functional ones.
extract_corners
set hold_worst [hold_report "after setup repair"]
for {set round 1} {$round <= $eco_hold_rounds && $hold_worst < $eco_hold_margin && $violations == 0} {incr round} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
    set padded [legalize_changed $masters]
    set violations [reroute $padded]
    puts "eco: hold round $round added or resized [llength $padded] cells, $violations router violations"
    extract_corners
    set hold_worst [hold_report "after hold round $round"]
}
if {$hold_worst < 0} { puts "eco: hold misses by [format %.3f [expr {-$hold_worst}]] ns after $eco_hold_rounds rounds" }

# Buffer each macro input whose wire the open checker fails for antennas, beside the macro's edge
# The router's checker sums the gates on a wire, and passed a 377 um met4 wire into a data pin of the table
# macro that the open checker, which takes the pin's gate alone, read at a ratio of 10,620 against 400
# (runs record R41). With a buffer beside the pin, the long wire ends at a cell's gate and the pin's own
# wire is a few microns. The open checker runs on a DEF of each round.
proc outside_edge {term} {
    set box [[$term getInst] getBBox]
    lassign [$term getAvgXY] found x y
    set dbu [$::block getDbUnitsPerMicron]
    set step [expr {($::macro_halo + 3.0) * $dbu}]
    set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set nearest [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]
    switch $nearest {
        0 { set x [expr {[$box xMin] - $step}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step}] }
        3 { set y [expr {[$box yMax] + $step}] }
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set ::env(ANTENNA_LEFS) [list $tech_lef $cell_lef $sram_lef]
set ::env(ANTENNA_DEF) $output.antenna_check.def
set ::env(ANTENNA_OUTPUT) $output.antenna_pins.txt
set macro_antennas -1
for {set round 1} {$round <= $eco_antenna_rounds + 1 && $violations == 0} {incr round} {
    write_def $output.antenna_check.def
    if {[catch {exec {*}$::env(ANTENNA_CHECK_RUN) scripts/antenna_pins.tcl >& $output.antenna_check.log} message]} {
        puts "eco: the open antenna check failed: $message"
        set macro_antennas -1
        break
    }
    set source [open $output.antenna_pins.txt]
    set failing [lmap line [split [string trim [read $source]] "\n"] { expr {$line eq "" ? [continue] : [lindex $line 0]} }]
    close $source
    set macro_antennas [llength $failing]
    puts "eco: antenna round $round, [llength $failing] macro input pins fail the open check"
    if {$macro_antennas == 0 || $round > $eco_antenna_rounds} break
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    foreach name $failing {
        set term [$block findITerm $name]
        if {$term eq "NULL"} { puts "eco: failing pin $name is not in the design"; set macro_antennas -1; break }
        if {![[[$term getInst] getMaster] isBlock]} { puts "eco: failing pin $name is not a macro's, left to the stage's failure"; continue }
        insert_buffer -buffer_cell $eco_antenna_buffer -load_pins [sta::db_to_sta_pin $term] -location [outside_edge $term] \
            -buffer_name eco_antenna -net_name eco_antenna
    }
    set buffered [legalize_changed $masters]
    set violations [reroute $buffered]
    puts "eco: [llength $buffered] antenna buffers placed, $violations router violations"
}
if {$macro_antennas != 0} { puts "eco: macro inputs still fail the open antenna check, or the check did not run" }

set antennas [check_antennas -report_file $output.antenna.rpt]
if {$macro_antennas != 0} { incr antennas [expr {max($macro_antennas, 1)}] }
puts "eco: $violations router violations, $antennas antenna violations"
check_wiring

# Keep a design with violations or a hold miss apart, so that the finish never starts from it
if {$violations > 0 || $antennas > 0 || $hold_worst < 0} {
    write_db $output.violations.odb
} else {
    write_db $::env(STAGE_OUTPUT)
    write_def $output.def
}

# Report timing on each corner's own extraction
extract_corners
foreach corner $corners {
    puts "eco: corner $corner setup WNS [format %.3f [sta::worst_slack -max -scene $corner]] hold WNS [format %.3f [sta::worst_slack -min -scene $corner]]"
}
if {$violations > 0 || $antennas > 0 || $hold_worst < 0} {
    puts stderr "eco: $violations router violations, $antennas antenna violations and hold WNS [format %.3f $hold_worst] ns left"
    exit 1
}
