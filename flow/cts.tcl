# Clock tree synthesis of positano_avg

source flow/settings.tcl
source flow/settings_backend.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    read_liberty -corner $corner $sram_lib
}
read_db $::env(STAGE_INPUT)
read_sdc $flow_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc pin_xy {term} {
    if {[catch {$term getAvgXY} found]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lrange $found 1 2
}
proc center {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
proc driver {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}
proc loads {net} {
    set found {}
    foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend found $term } }
    return $found
}
proc is_clock_gate {term} {
    expr {[string match *dlclkp* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"}
}
proc output_net {inst} {
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return [$term getNet] } }
    return ""
}
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Keep new clock cells out of the macros and their halos
set clearance [dbu $cts_macro_clearance]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
proc clear_of_macros {point} {
    lassign $point x y
    foreach box $::macro_boxes {
        lassign $box west south east north
        if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} continue
        set side [lindex [lsort -integer -stride 2 -index 0 \
            [list [expr {$x - $west}] west [expr {$east - $x}] east [expr {$y - $south}] south [expr {$north - $y}] north]] 1]
        switch $side {
            west { set x $west }
            east { set x $east }
            south { set y $south }
            north { set y $north }
        }
    }
    set x [expr {max([$::core xMin], min($x, [$::core xMax]))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax]))}]
    return [list $x $y]
}

# Find the clock domains
# Each domain begins at a mux that scan_clk feeds, and its functional clock is the port behind the other
# input, through the controller's own gate where there is one.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
set domains {}
foreach term [loads $scan_clock_net] {
    set mux [$term getInst]
    set net [[$mux findITerm A0] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set net [[[[driver $net] getInst] findITerm CLK] getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    dict set domains $port [list $mux [output_net $mux]]
    puts "cts: domain $port from [$mux getName]"
}

# Move each controller beside the pin of its clock
# The cells of the mux's top instance keep their arrangement and move as one, so that the clock passes
# the controller before it runs anywhere else.
set gap [dbu $controller_pin_gap]
dict for {port domain} $domains {
    set prefix [lindex [split [[lindex $domain 0] getName] .] 0]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} { lappend cells $inst }
    }
    set boxes [lmap inst $cells { $inst getBBox }]
    set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set pin [[$block findBTerm $port] getBBox]
    set width [expr {$east - $west}]
    set height [expr {$north - $south}]
    set to_x [expr {max([$core xMin] + $gap, min(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMax] - $gap - $width))}]
    set to_y [expr {max([$core yMin] + $gap, min(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMax] - $gap - $height))}]
    if {[$pin xMin] <= [$die xMin]} { set to_x [expr {[$core xMin] + $gap}] }
    if {[$pin xMax] >= [$die xMax]} { set to_x [expr {[$core xMax] - $gap - $width}] }
    if {[$pin yMin] <= [$die yMin]} { set to_y [expr {[$core yMin] + $gap}] }
    if {[$pin yMax] >= [$die yMax]} { set to_y [expr {[$core yMax] - $gap - $height}] }
    foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $to_x - $west}] [expr {$y + $to_y - $south}]
    }
    puts "cts: [llength $cells] cells of $prefix moved by [format %.1f [um [expr {$to_x - $west}]]] [format %.1f [um [expr {$to_y - $south}]]] um to the $port pin"
}

# Find the middle of a group of pins: the center of the box around them, clear of the macros
proc middle_of {terms} {
    set points [lmap term $terms { pin_xy $term }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    clear_of_macros [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc domain_sinks {net} {
    set found {}
    foreach term [loads $net] {
        if {[is_clock_gate $term]} {
            lappend found {*}[loads [output_net [$term getInst]]]
        } else {
            lappend found $term
        }
    }
    return $found
}

# Move each root gate and its enable register to the middle of the gate's unit region
# The register is on the ungated branch and stands beside its gate, so that the enable has a short wire.
dict for {port domain} $domains {
    foreach term [loads [lindex $domain 1]] {
        if {![is_clock_gate $term]} continue
        set gate [$term getInst]
        set middle [middle_of [loads [output_net $gate]]]
        set movers [list $gate]
        set input [$gate findITerm GATE]
        while {[set source [driver [$input getNet]]] ne ""} {
            set inst [$source getInst]
            lappend movers $inst
            if {[[$inst getMaster] isSequential] || [set input [$inst findITerm A]] eq "NULL"} break
        }
        foreach inst $movers { $inst setLocation {*}$middle }
        puts "cts: [join [lmap inst $movers { $inst getName }] {, }] moved to [um [lindex $middle 0]] [um [lindex $middle 1]]"
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Insert one clock buffer in front of the given loads
set clock_cells 0
proc clock_buffer {master terms point} {
    set name ctree_[incr ::clock_cells]
    set point [clear_of_macros $point]
    set inst [insert_buffer -buffer_cell $master -load_pins [lmap term $terms { sta::db_to_sta_pin $term }] \
        -location [list [um [lindex $point 0]] [um [lindex $point 1]]] -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $inst]
    [output_net $inst] setSigType CLOCK
    return $inst
}

# Drive a pin from a point through a buffer there, with repeaters on the way where it is far
proc leg {point term} {
    global cts_tree_buffer cts_repeater_distance
    lassign $point x0 y0
    lassign [pin_xy $term] x1 y1
    set repeaters [expr {int(ceil([um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $cts_repeater_distance)) - 1}]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
        set share [expr {$step / double($repeaters + 1)}]
        set at [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
        set term [[clock_buffer $cts_tree_buffer [list $term] $at] findITerm A]
    }
    clock_buffer $cts_tree_buffer [list $term] $point
}

# Spread pins from a point: where their wires are long, a leg from the point to each
proc spread {terms point} {
    set length 0.0
    foreach term $terms {
        lassign [pin_xy $term] x y
        set length [expr {$length + [um [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]}]
    }
    if {$length <= $::cts_net_length} { return $terms }
    lmap term $terms { [leg $point $term] findITerm A }
}

# Build the buffers of a region from its leaves up: one at each leaf, and one in the middle of its
# inputs at every cts_splits_per_level splits. Returns the input pins that the region root drives.
proc bisect {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end] [um [expr {max($width, $height)}]]
}
proc split_sinks {sinks depth} {
    if {$depth == 0} { return [list leaf $sinks] }
    lassign [bisect $sinks] low high
    list node [split_sinks $low [expr {$depth - 1}]] [split_sinks $high [expr {$depth - 1}]]
}

# Give a leaf whose sinks lie far apart one buffer for each part
proc leaf_parts {sinks} {
    lassign [bisect $sinks] low high span
    if {[llength $sinks] == 1 || $span <= $::cts_leaf_span} { return [list $sinks] }
    concat [leaf_parts $low] [leaf_parts $high]
}
proc build_level {tree level depth region} {
    global cts_leaf_buffer cts_tree_buffer cts_splits_per_level leaves
    if {[lindex $tree 0] eq "leaf"} {
        set inputs {}
        foreach part [leaf_parts [lindex $tree 1]] {
            set leaf [clock_buffer $cts_leaf_buffer [lmap sink $part { lindex $sink 2 }] [center $part]]
            dict lappend leaves $region $leaf
            lappend inputs [list {*}[center $part] [$leaf findITerm A]]
        }
        return $inputs
    }
    set inputs [concat [build_level [lindex $tree 1] [expr {$level + 1}] $depth $region] \
        [build_level [lindex $tree 2] [expr {$level + 1}] $depth $region]]
    if {$level == 0 || ($depth - $level) % $cts_splits_per_level != 0} { return $inputs }
    set point [clear_of_macros [center $inputs]]
    set buffer [clock_buffer $cts_tree_buffer [spread [lmap input $inputs { lindex $input 2 }] $point] $point]
    return [list [list {*}[pin_xy [$buffer findITerm A]] [$buffer findITerm A]]]
}
proc build_region {sinks region point} {
    set items [lmap sink $sinks { list {*}[pin_xy $sink] $sink }]
    set depth [expr {max(0, int(ceil(log([llength $items] / double($::cts_leaf_size)) / log(2))))}]
    set inputs [build_level [split_sinks $items $depth] 0 $depth $region]
    spread [lmap input $inputs { lindex $input 2 }] $point
}

# Build each domain: a leaf tree under every root gate and under a region root for the ungated sinks,
# and a trunk from the controller to the middle of the domain, from which each region root is tapped
# where the trunk comes nearest to it
set leaves {}
set regions {}
dict for {port domain} $domains {
    lassign $domain mux root_net
    set roots {}
    set ungated {}
    foreach term [loads $root_net] {
        if {[is_clock_gate $term]} {
            set gate [$term getInst]
            build_region [loads [output_net $gate]] [$gate getName] [pin_xy [$gate findITerm GCLK]]
            lappend roots $term
            dict lappend regions $port [$gate getName] $term
        } else {
            lappend ungated $term
        }
    }
    if {[llength $ungated]} {
        set middle [middle_of $ungated]
        set region_root [clock_buffer $cts_tree_buffer [build_region $ungated $port.ungated $middle] $middle]
        lappend roots [$region_root findITerm A]
        dict lappend regions $port $port.ungated [$region_root findITerm A]
    }

    # Place the trunk's buffers from the controller's mux to the middle of the domain
    lassign [pin_xy [$mux findITerm X]] x0 y0
    lassign [middle_of [domain_sinks $root_net]] x1 y1
    set steps [expr {max(1, int(ceil([um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $cts_repeater_distance)))}]
    set points {}
    for {set step 0} {$step <= $steps} {incr step} {
        set share [expr {$step / double($steps)}]
        lappend points [clear_of_macros [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]]
    }
    set taps {}
    foreach term $roots {
        lassign [pin_xy $term] x y
        set distances [lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]
        dict lappend taps [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] $term
    }
    set next {}
    for {set step $steps} {$step >= 0} {incr step -1} {
        set point [lindex $points $step]
        set terms [lmap term [expr {[dict exists $taps $step] ? [dict get $taps $step] : {}}] { [leg $point $term] findITerm A }]
        if {$next ne ""} { lappend terms $next }
        set next [[clock_buffer $cts_tree_buffer $terms $point] findITerm A]
    }
    set count [tcl::mathop::+ {*}[lmap {region term} [dict get $regions $port] { llength [dict get $leaves $region] }]]
    puts "cts: $port tree of [llength $roots] regions and $count leaves on a trunk of [expr {$steps + 1}] buffers"
}

# Buffer scan_clk from its pin to the three muxes
set mux_inputs [loads $scan_clock_net]
set middle [clear_of_macros [center [lmap term $mux_inputs { pin_xy $term }]]]
set legs [lmap term $mux_inputs { [leg $middle $term] findITerm A }]
set hub [clock_buffer $cts_tree_buffer $legs $middle]
leg [pin_xy [lindex [$scan_clock_net getBTerms] 0]] [$hub findITerm A]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
puts "cts: $clock_cells clock cells inserted"

# Late arrival of a clock at a pin at the slow corner, in ns
proc late_arrival {term clock} {
    set vertex [lindex [[sta::db_to_sta_pin $term] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            set found [expr {[$path arrival] * 1e9}]
        }
    }
    $paths finish
    return $found
}
proc mean_arrival {terms clock} {
    set times [lmap term $terms { late_arrival $term $clock }]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}
proc update_clock_timing {} {
    estimate_parasitics -placement
    sta::worst_slack -max
}

# Delay cell for a gap in ns: the longest no longer than the gap
proc delay_cell {gap} {
    foreach {master delay} $::cts_delay_cells {
        if {$delay <= $gap} { return $master }
    }
    return ""
}

# Balance the regions of each domain, then its leaves, against the latest of them
# clk_cfg is balanced to the leaves of clk_core, since the two are timed as synchronous.
set_propagated_clock [all_clocks]
foreach stage {regions leaves} {
    for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
        update_clock_timing
        set means {}
        dict for {port members} $regions {
            foreach {region root} $members {
                if {$stage eq "regions"} {
                    set sinks {}
                    foreach leaf [dict get $leaves $region] { lappend sinks {*}[loads [output_net $leaf]] }
                    dict set means $port [list $root] [mean_arrival $sinks $port]
                } else {
                    foreach leaf [dict get $leaves $region] {
                        dict set means $port [list [$leaf findITerm A]] [mean_arrival [loads [output_net $leaf]] $port]
                    }
                }
            }
        }
        set latest {}
        dict for {port times} $means {
            set sorted [lsort -real [dict values $times]]
            set count [llength $sorted]
            dict set latest $port [lindex $sorted end]
            puts [format "cts: %s %s pass %d: %d from %.3f, median %.3f, 90%% %.3f, latest %.3f ns" $port $stage $pass \
                $count [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
        }
        foreach {follower leader} $cts_balance_with {
            dict set latest $follower [expr {max([dict get $latest $follower], [dict get $latest $leader])}]
        }
        set inserted 0
        dict for {port times} $means {
            dict for {key time} $times {
                set term [lindex $key 0]
                set cell [delay_cell [expr {[dict get $latest $port] - $time - $cts_balance_tolerance}]]
                if {$cell eq ""} continue
                clock_buffer $cell [list $term] [pin_xy $term]
                incr inserted
            }
        }
        puts "cts: balance $stage pass $pass: $inserted delay cells, latest [join [lmap {port time} $latest { format "%s %.3f" $port $time }] {, }]"
        if {$inserted == 0} break
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
update_clock_timing
dict for {port members} $regions {
    set times {}
    foreach {region root} $members {
        foreach leaf [dict get $leaves $region] {
            lappend times {*}[lmap sink [loads [output_net $leaf]] { late_arrival $sink $port }]
        }
    }
    puts "cts: $port leaves from [format %.3f [tcl::mathfunc::min {*}$times]] to [format %.3f [tcl::mathfunc::max {*}$times]] ns at the slow corner"
}

# Take the tree as built and bound the skew that later repairs may add to it
clock_tree_synthesis -keep_tree -max_skew $cts_max_skew -apply_ndr none
report_cts

# Read the constraints again against the built tree, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect

# Report the scan enable tree
set scan_enable_buffers 0
set scan_enable_levels 0
set scan_enable_fanout 0
set level_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $level_nets]} {
    incr scan_enable_levels
    set next {}
    foreach net $level_nets {
        set net_loads [loads $net]
        set scan_enable_fanout [expr {max($scan_enable_fanout, [llength $net_loads])}]
        foreach term $net_loads {
            set inst [$term getInst]
            if {[is_repeater $inst]} {
                incr scan_enable_buffers
                lappend next [output_net $inst]
            }
        }
    }
    set level_nets $next
}
puts "cts: scan_en tree of $scan_enable_buffers buffers in $scan_enable_levels levels, largest fanout $scan_enable_fanout"
if {$scan_enable_fanout > $scan_enable_fanout_limit} {
    puts stderr "cts: scan_en drives $scan_enable_fanout pins from one net, over $scan_enable_fanout_limit"
    exit 1
}

# Report
estimate_parasitics -placement
report_clock_latency
foreach corner $corners {
    puts "cts: corner $corner setup WNS [format %.3f [sta::worst_slack -max -scene $corner]] hold WNS [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_tns
report_wns
report_design_area
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
