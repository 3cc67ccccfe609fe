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
# Estimate wires by the slow extraction rules, as sign-off extracts them: on release 1.0's tree stage the
# latest clk_core sink read 4.482 ns so, against 4.469 ns at sign-off and 4.284 ns by the wire model alone
set_extraction_rules_file $slow_rc_rules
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
proc is_root_gate {term} {
    expr {[is_clock_gate $term] && ([string match $::root_gate_pattern [[$term getInst] getName]] || [is_region_gate $term])}
}
proc is_region_gate {term} {
    set name [[$term getInst] getName]
    expr {[is_clock_gate $term] && [lsearch -exact [lmap pattern $::region_gate_patterns { string match $pattern $name }] 1] >= 0}
}
proc clock_input {inst} {
    set term [$inst findITerm A]
    if {$term eq "NULL"} { set term [$inst findITerm CLK] }
    return $term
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

# Keep new clock cells on the rows, which stop short of the macros and their halos
set row_height 0
set row_bottom ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    if {$row_bottom eq "" || [$box yMin] < $row_bottom} { set row_bottom [$box yMin] }
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [expr {([$box yMin] - $row_bottom) / $row_height}] [list [$box xMin] [$box xMax]]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $row_spans]] + 1}]

# Nearest point on a row, searching rows outward from the point's own
proc on_rows {point} {
    global row_spans row_height row_bottom row_count
    lassign $point x y
    set margin [dbu 3.0]
    set home [expr {max(0, min($row_count - 1, ($y - $row_bottom) / $row_height))}]
    set best ""
    set best_distance 0
    for {set offset 0} {$offset < $row_count} {incr offset} {
        set done 1
        foreach index [lsort -unique [list [expr {$home - $offset}] [expr {$home + $offset}]]] {
            if {$index < 0 || $index >= $row_count} continue
            set row_y [expr {$row_bottom + $index * $row_height + $row_height / 2}]
            set dy [expr {abs($row_y - $y)}]
            if {$best ne "" && $dy > $best_distance} continue
            set done 0
            if {![dict exists $row_spans $index]} continue
            foreach span [dict get $row_spans $index] {
                lassign $span west east
                set row_x [expr {max($west + $margin, min($x, $east - $margin))}]
                set distance [expr {abs($row_x - $x) + $dy}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $row_x $row_y]
                    set best_distance $distance
                }
            }
        }
        if {$done && $best ne ""} break
    }
    return $best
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

# Move each root gate and its enable register beside the controller's mux
# The register is on the ungated branch and stands a few rows south of its gate, so that the enable has a
# short wire while the gates alone crowd the mux. The mux then drives a short net, and the gates' clock
# pins keep their slew. Each region tree starts at the mux, and no trunk runs ahead of the gates.
# A region gate inside a unit moves alone: its enable is logic of the unit, which stays where it was placed.
dict for {port domain} $domains {
    lassign [pin_xy [[lindex $domain 0] findITerm X]] mux_x mux_y
    foreach term [loads [lindex $domain 1]] {
        if {![is_root_gate $term]} continue
        set gate [$term getInst]
        set movers [list $gate]
        set input [$gate findITerm GATE]
        while {![is_region_gate $term] && [set source [driver [$input getNet]]] ne ""} {
            set inst [$source getInst]
            lappend movers $inst
            if {[[$inst getMaster] isSequential] || [set input [$inst findITerm A]] eq "NULL"} break
        }
        set point [on_rows [list $mux_x $mux_y]]
        set behind [on_rows [list $mux_x [expr {$mux_y - [dbu $cts_enable_offset]}]]]
        $gate setLocation {*}$point
        foreach inst [lrange $movers 1 end] { $inst setLocation {*}$behind }
        puts "cts: [join [lmap inst $movers { $inst getName }] {, }] moved to [um [lindex $point 0]] [um [lindex $point 1]]"
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# Insert one clock buffer or inverter in front of the given loads
# The resizer inserts buffers only, so an inverter is connected by hand on a net of its own.
set clock_cells 0
proc clock_buffer {master terms point} {
    set name ctree_[incr ::clock_cells]
    set point [on_rows $point]
    if {[[[ord::get_db] findMaster $master] findMTerm Y] eq "NULL"} {
        set inst [insert_buffer -buffer_cell $master -load_pins [lmap term $terms { sta::db_to_sta_pin $term }] \
            -location [list [um [lindex $point 0]] [um [lindex $point 1]]] -buffer_name $name -net_name ${name}_net]
        set inst [sta::sta_to_db_inst $inst]
        [output_net $inst] setSigType CLOCK
        return $inst
    }
    set input_net [[lindex $terms 0] getNet]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $::block ${name}_net]
    $output_net setSigType CLOCK
    foreach term $terms {
        $term disconnect
        $term connect $output_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    return $inst
}

# Input capacitance of a pin in pF, from the slow corner's view
proc input_cap {term} {
    set inst [$term getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $cell] == 0} { return 0.007 }
    set pin [get_lib_pins -quiet -of_objects [lindex $cell 0] -filter "name == [[$term getMTerm] getName]"]
    if {[llength $pin] == 0} { return 0.007 }
    get_property [lindex $pin 0] capacitance
}
set buffer_cap [get_property [lindex [get_lib_pins */$cts_tree_buffer/A] 0] capacitance]
set gate_cap [get_property [lindex [get_lib_pins */$cts_gate_master/CLK] 0] capacitance]
set leaf_cap [get_property [lindex [get_lib_pins */$cts_leaf_inverter/A] 0] capacitance]
set leaf_cap [expr {max($leaf_cap, [get_property [lindex [get_lib_pins */$cts_leaf_buffer/A] 0] capacitance])}]
set macro_leaf_cap [get_property [lindex [get_lib_pins */$cts_macro_leaf_inverter/A] 0] capacitance]
set repeater_cap [get_property [lindex [get_lib_pins */$cts_repeater_buffer/A] 0] capacitance]
set repeaters_invert [expr {[[[ord::get_db] findMaster $cts_repeater_buffer] findMTerm Y] ne "NULL"}]

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc box_of {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc clamp {point box} {
    lassign $point x y
    lassign $box west south east north
    list [expr {max($west, min($x, $east))}] [expr {max($south, min($y, $north))}]
}

# Length of the spanning tree over points, a near bound on the net's wire
proc spanning_length {points} {
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set gaps [lmap point $outside { distance $point [lindex $inside 0] }]
    set length 0
    while {[llength $outside]} {
        set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set length [expr {$length + [lindex $gaps $nearest]}]
        set added [lindex $outside $nearest]
        set outside [lreplace $outside $nearest $nearest]
        set gaps [lreplace $gaps $nearest $nearest]
        set gaps [lmap point $outside gap $gaps { expr {min($gap, [distance $point $added])} }]
    }
    return $length
}

# Split sinks in two at the cut, along either side, that gives the least sum over both parts of sinks
# times the half perimeter of their box, each part keeping at least cts_split_least of the sinks. Dense
# groups then come apart from scattered sinks. A tree is {leaf box items} or {node box low high}.
proc half_perimeters {items} {
    set found {}
    lassign [lindex $items 0] west south
    set east $west
    set north $south
    foreach item $items {
        lassign $item x y
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
        set south [expr {min($south, $y)}]
        set north [expr {max($north, $y)}]
        lappend found [expr {$east - $west + $north - $south}]
    }
    return $found
}
proc bisect {items} {
    set count [llength $items]
    set least [expr {max(1, int($count * $::cts_split_least))}]
    set best ""
    foreach axis {0 1} {
        set sorted [lsort -integer -index $axis $items]
        set forward [half_perimeters $sorted]
        set backward [lreverse [half_perimeters [lreverse $sorted]]]
        for {set cut $least} {$cut <= $count - $least} {incr cut} {
            set cost [expr {$cut * double([lindex $forward $cut-1]) + ($count - $cut) * double([lindex $backward $cut])}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set parts [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
            }
        }
    }
    return $parts
}
proc split_tree {items {size ""} {span ""}} {
    if {$size eq ""} { set size $::cts_leaf_size }
    if {$span eq ""} { set span $::cts_leaf_span }
    set box [box_of $items]
    lassign $box west south east north
    set gate_count [llength [lsearch -all -index 3 -exact $items gate]]
    if {[llength $items] <= $size && $gate_count <= $::cts_leaf_gates && [um [expr {max($east - $west, $north - $south)}]] <= $span \
        || [llength $items] == 1} {
        set gates [lsearch -all -inline -index 3 -exact $items gate]
        if {[llength $gates] == 0} { return [list leaf $box $items] }

        # Hand the leaf gates of a cluster up to the parent, with the plain sinks' leaf beside them
        set sinks [lsearch -all -inline -index 3 -exact -not $items gate]
        set leaf [expr {[llength $sinks] ? [list leaf [box_of $sinks] $sinks] : ""}]
        return [list fan $box [lmap item $gates { list gate [box_of [list $item]] [list $item] }] $leaf]
    }
    lassign [bisect $items] low high
    open_fans $box [list [split_tree $low $size $span] [split_tree $high $size $span]]
}

# Drive leaf gates one level above the leaves of plain sinks
# A leaf gate is about as slow as a tree stage and a leaf buffer together, so it hangs on the parent of
# its cluster, and the cluster's plain sinks get a stage of their own in front of their leaf.
proc open_fans {box parts} {
    set children {}
    set lifted {}
    foreach part $parts {
        if {[lindex $part 0] ne "fan"} {
            lappend children $part
            continue
        }
        lappend lifted {*}[lindex $part 2]
        set leaf [lindex $part 3]
        if {$leaf ne ""} { lappend children [list stage [lindex $leaf 1] $leaf] }
    }
    list node $box {*}$children {*}$lifted
}
proc descend {tree depth} {
    if {$depth == 0 || [lindex $tree 0] ne "node"} { return [list $tree] }
    concat {*}[lmap child [lrange $tree 2 end] { descend $child [expr {$depth - 1}] }]
}
proc tree_leaves {tree} {
    if {[lindex $tree 0] ne "node"} { return [list $tree] }
    concat {*}[lmap child [lrange $tree 2 end] { tree_leaves $child }]
}

# Driver point of a subtree seen from its parent: the nearest point of the middle part of its box,
# which is cts_middle_share of the box wide and high. At 1 no wire turns back, and at 0 the driver
# stands in the middle, where its own wires are shortest. A leaf driver stands in the middle.
proc driver_point {from tree} {
    lassign [lindex $tree 1] west south east north
    if {[lindex $tree 0] eq "gate"} { return [lrange [lindex $tree 2 0] 0 1] }
    set share [expr {[lindex $tree 0] in {leaf stage} ? 0.0 : $::cts_middle_share}]
    set x [expr {($west + $east) / 2.0}]
    set y [expr {($south + $north) / 2.0}]
    set half_width [expr {$share * ($east - $west) / 2.0}]
    set half_height [expr {$share * ($north - $south) / 2.0}]
    set box [list [expr {round($x - $half_width)}] [expr {round($y - $half_height)}] \
        [expr {round($x + $half_width)}] [expr {round($y + $half_height)}]]
    on_rows [clamp $from $box]
}

# Repeaters on a leg from a driver to a far pin, evenly spaced; an inverting repeater comes in pairs
proc repeater_count {length} {
    set count [expr {max(0, int(ceil([um $length] / $::cts_repeater_distance)) - 1)}]
    if {$::repeaters_invert && $count % 2} { incr count }
    return $count
}
proc leg_start {from to} {
    set count [repeater_count [distance $from $to]]
    set share [expr {1.0 / ($count + 1)}]
    list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}] $count
}
proc leg {from to term} {
    set count [repeater_count [distance $from $to]]
    for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {$step / double($count + 1)}]
        set at [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
            [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
        set term [[clock_buffer $::cts_repeater_buffer [list $term] $at] findITerm A]
    }
    return $term
}

# Load in pF of a driver at a point: pins, and the wire to each child or to the first repeater of its leg
proc stage_load {point children} {
    set points [list $point]
    set load 0.0
    foreach {at cap} $children {
        lassign [leg_start $point $at] x y count
        lappend points [list $x $y]
        set load [expr {$load + ($count ? $::repeater_cap : $cap)}]
    }
    expr {$load + [um [spanning_length $points]] * $::cts_wire_cap}
}

# Leaves that clock a macro get the strong inverter, because the macro's clock pin is a heavy load
# that the leaf's sink count does not show.
proc holds_macro {tree} {
    foreach item [lindex $tree 2] {
        if {[[[[lindex $item 2] getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# Grow a region tree from the top down: the driver at a point takes the deepest split of its subtree,
# up to cts_max_split_levels, whose children it drives within cts_max_load. Each driver is recorded
# with its depth and the leaves below it, for the balance. Returns the driver's input and its leaves.
proc inverts {master} {
    expr {[[[ord::get_db] findMaster $master] findMTerm Y] ne "NULL"}
}
proc grow {point tree region depth inverted} {
    global cts_leaf_buffer cts_leaf_inverter cts_tree_buffer cts_root_buffer cts_max_load cts_max_split_levels leaves nodes buffer_cap leaf_cap gate_cap
    set master [expr {$depth == 1 ? $cts_root_buffer : $cts_tree_buffer}]
    if {[lindex $tree 0] eq "gate"} {
        set term [lindex $tree 2 0 2]
        set gate [$term getInst]

        # A gate takes the true clock: a parent that could not give it one gets an inverter in front
        if {$inverted} {
            set term [[clock_buffer $cts_leaf_inverter [list $term] [pin_xy $term]] findITerm A]
            incr ::gate_inverters
        }
        set booster [dict get $::boosters [$gate getName]]
        dict lappend leaves $region $booster
        lappend nodes [list $depth $gate [list $booster]]
        return [list $term [list $booster]]
    }
    if {[lindex $tree 0] eq "leaf"} {
        set master [expr {$inverted ? $cts_leaf_inverter : $cts_leaf_buffer}]
        if {$inverted && [holds_macro $tree]} { set master $::cts_macro_leaf_inverter }
        set leaf [clock_buffer $master [lmap item [lindex $tree 2] { lindex $item 2 }] $point]
        dict lappend leaves $region $leaf
        lappend nodes [list $depth $leaf [list $leaf]]
        return [list [$leaf findITerm A] [list $leaf]]
    }
    for {set split $cts_max_split_levels} {$split >= 1} {incr split -1} {
        set subtrees [expr {[lindex $tree 0] eq "stage" ? [list [lindex $tree 2]] : [descend $tree $split]}]
        set children {}
        foreach subtree $subtrees {
            switch [lindex $subtree 0] {
                gate { set cap $gate_cap }
                leaf { set cap [expr {[holds_macro $subtree] ? $::macro_leaf_cap : $leaf_cap}] }
                default { set cap $buffer_cap }
            }
            lappend children [driver_point $point $subtree] $cap
        }
        if {$split == 1 || [stage_load $point $children] <= $cts_max_load} break
    }

    # A driver of leaf gates gives the true clock, as a buffer where an inverter would invert it
    if {[lsearch -index 0 -exact $subtrees gate] >= 0 && ($inverted ^ [inverts $master])} {
        set master $::cts_gate_parent_buffer
    }
    set inverts [inverts $master]
    set terms {}
    set below {}
    foreach subtree $subtrees {at cap} $children {
        lassign [grow $at $subtree $region [expr {$depth + 1}] [expr {$inverted ^ $inverts}]] term subtree_leaves
        lappend terms [leg $point $at $term]
        lappend below {*}$subtree_leaves
    }
    set driver [clock_buffer $master $terms $point]
    lappend nodes [list $depth $driver $below]
    list [$driver findITerm A] $below
}

# Copy a leaf gate for each cluster of its registers, each copy beside its cluster
# A copy takes the gate's enable and test enable and, for now, its clock net. Returns the tree items.
set gate_copies 0
set gate_inverters 0
set boosters {}
proc gate_leaves {term} {
    set gate [$term getInst]
    set items [lmap sink [loads [output_net $gate]] { list {*}[pin_xy $sink] $sink sink }]
    set size $::cts_gate_leaf_size
    foreach {pattern unit_size} $::cts_gate_leaf_unit_sizes {
        if {[string match $pattern [$gate getName]]} { set size $unit_size }
    }
    set found {}
    foreach cluster [tree_leaves [split_tree $items $size $::cts_gate_leaf_span]] {
        set point [on_rows [center [lmap item [lindex $cluster 2] { lrange $item 0 1 }]]]
        if {[llength $found] == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_copy[llength $found]]
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $::block [$copy getName]_clock]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach item [lindex $cluster 2] {
                set sink [lindex $item 2]
                $sink disconnect
                $sink connect $net
            }
            incr ::gate_copies
        }
        $copy setLocation {*}$point
        $copy setPlacementStatus PLACED

        # Drive the cluster through a strong buffer beside the gate, which has the drive for a full leaf
        set booster [clock_buffer $::cts_gate_booster [loads [output_net $copy]] $point]
        dict set ::boosters [$copy getName] $booster
        lappend found [list {*}[pin_xy [$copy findITerm CLK]] [$copy findITerm CLK] gate]
    }
    return $found
}
proc build_region {sinks region point} {
    set items {}
    foreach sink $sinks {
        if {[is_clock_gate $sink]} {
            lappend items {*}[gate_leaves $sink]
        } else {
            lappend items [list {*}[pin_xy $sink] $sink sink]
        }
    }
    set tree [split_tree $items]
    if {[lindex $tree 0] eq "fan"} { set tree [open_fans [lindex $tree 1] [list $tree]] }

    # A region of one leaf still gets a root driver at its root and a leg to the leaf, which stands among its
    # sinks: a region gate of 8 registers stands beside the mux, up to 3 mm from them
    if {[lindex $tree 0] eq "leaf"} { set tree [list stage [lindex $tree 1] $tree] }
    lindex [grow $point $tree $region 1 0] 0
}

# Drive a controller's mux through a pair of strong inverters where it feeds many root gates
# Into the 30 root and region gates of clk_core (0.27 pF) the mux2_8 alone gave a slew of 0.69 ns at ss,
# and each gate then took 0.64 ns.
dict for {port domain} $domains {
    lassign $domain mux root_net
    set terms [loads $root_net]
    if {[llength [lmap term $terms { expr {[is_root_gate $term] ? $term : [continue]} }]] <= $cts_mux_fanout_limit} continue
    set point [pin_xy [$mux findITerm X]]
    set last [clock_buffer $cts_mux_driver $terms $point]
    if {[inverts $cts_mux_driver]} {
        set first [clock_buffer $cts_mux_driver [list [$last findITerm A]] $point]
    }
    dict set domains $port [list $mux [output_net $last]]
    puts "cts: $port mux drives its [llength $terms] loads through [$last getName]"
}

# The SRAM clock pins of a region get a tree of their own beside the registers' tree, from the same
# root. Among the registers a bisection reaches the macros, which stand apart in the east, only after
# many splits, and their leaves came last in the domain by about 0.5 ns. Returns the registers' root.
proc build_trees {sinks region point} {
    set macros {}
    set others {}
    foreach sink $sinks {
        if {[[[$sink getInst] getMaster] isBlock]} { lappend macros $sink } else { lappend others $sink }
    }
    if {[llength $macros] == 0 || [llength $others] == 0} { return [build_region $sinks $region $point] }
    build_region $macros $region $point
    build_region $others $region $point
}

# Build each domain: a tree under every root gate, and one for the ungated sinks from beside the mux
set leaves {}
set nodes {}
set regions {}
dict for {port domain} $domains {
    lassign $domain mux root_net
    set mux_point [pin_xy [$mux findITerm X]]
    set ungated {}
    foreach term [loads $root_net] {
        if {[is_root_gate $term]} {
            set gate [$term getInst]
            build_trees [loads [output_net $gate]] [$gate getName] [pin_xy [$gate findITerm GCLK]]
            dict lappend regions $port [$gate getName] $term
        } else {
            lappend ungated $term
        }
    }
    if {[llength $ungated]} {
        set root [build_trees $ungated $port.ungated $mux_point]
        dict lappend regions $port $port.ungated $root
    }
    set count [tcl::mathop::+ {*}[lmap {region term} [dict get $regions $port] { llength [dict get $leaves $region] }]]
    puts "cts: $port tree of [expr {[llength [dict get $regions $port]] / 2}] regions and $count leaves"
}
puts "cts: $gate_copies leaf gate copies, $gate_inverters leaf gates behind an inverter"

# Drive scan_clk from its pin to the muxes
# An inverter chain runs from the pin straight to a hub beside the muxes nearest the pin, and each
# farther mux gets a chain of its own from the hub, so that no long wire hangs on the near muxes.
# Every chain has an even number of inverters, the first at its start.
proc chain {from to terms reach_end} {
    set segments [expr {max(1, int(ceil([um [distance $from $to]] / $::cts_scan_repeater_distance)))}]
    if {($segments + $reach_end) % 2} { incr segments }
    for {set step [expr {$segments - 1 + $reach_end}]} {$step >= 0} {incr step -1} {
        set share [expr {$step / double($segments)}]
        set at [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
            [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
        set terms [list [[clock_buffer $::cts_repeater_buffer $terms $at] findITerm A]]
    }
    return [lindex $terms 0]
}
set scan_pin [pin_xy [lindex [$scan_clock_net getBTerms] 0]]
set nearest ""
foreach term [loads $scan_clock_net] {
    if {$nearest eq "" || [distance [pin_xy $term] $scan_pin] < [distance $nearest $scan_pin]} { set nearest [pin_xy $term] }
}
set near {}
set far {}
foreach term [loads $scan_clock_net] {
    if {[um [distance [pin_xy $term] $nearest]] <= $cts_scan_hub_reach} { lappend near $term } else { lappend far $term }
}
set hub [on_rows [center [lmap term $near { pin_xy $term }]]]
set hub_loads $near
foreach term $far { lappend hub_loads [chain $hub [pin_xy $term] [list $term] 0] }
chain $scan_pin $hub $hub_loads 1
puts "cts: scan_clk hub beside [join [lmap term $near { [$term getInst] getName }] {, }], legs to [join [lmap term $far { [$term getInst] getName }] {, }]"

# Buffer each functional clock port, so that the port meets a buffer before the controller's logic
dict for {port domain} $domains {
    set pin [[$block findBTerm $port] getBBox]
    set at [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    clock_buffer $cts_port_buffer [loads [[$block findBTerm $port] getNet]] $at
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
puts "cts: $clock_cells clock cells inserted"

# Hand each register that legalization took far from its leaf to the nearest leaf of its region
# A clock cell put over placed cells makes the legalizer give them new places, and it puts them where their
# data nets are shortest, which can be hundreds of microns from the leaf that was cut for them. A register
# behind a leaf gate goes only to a copy of the same gate.
proc leaf_kind {leaf} {
    set source [driver [[clock_input $leaf] getNet]]
    if {$source ne "" && [string match *dlclkp* [[[$source getInst] getMaster] getName]]} {
        return [[[[$source getInst] findITerm GATE] getNet] getName]
    }
    return ""
}
set handed 0
dict for {region members} $leaves {
    set outputs {}
    foreach leaf $members {
        foreach term [[output_net $leaf] getITerms] {
            if {[$term isOutputSignal]} { lappend outputs [list $leaf [pin_xy $term] [leaf_kind $leaf]] }
        }
    }
    foreach leaf $members {
        set net [output_net $leaf]
        set own [lindex [lsearch -index 0 -inline $outputs $leaf] 1]
        set kind [leaf_kind $leaf]
        set span [expr {$kind eq "" ? $cts_leaf_span : $cts_gate_leaf_span}]
        set left [llength [loads $net]]
        foreach term [loads $net] {
            if {$left == 1} break
            set at [pin_xy $term]
            if {[um [distance $at $own]] <= $span || [[[$term getInst] getMaster] isBlock]} continue
            set nearest ""
            foreach output $outputs {
                if {[lindex $output 2] ne $kind} continue
                if {$nearest eq "" || [distance $at [lindex $output 1]] < [distance $at [lindex $nearest 1]]} { set nearest $output }
            }
            set to [lindex $nearest 0]
            if {$to eq "" || $to eq $leaf} continue
            puts "cts: [[$term getInst] getName] stands [format %.0f [um [distance $at $own]]] um from its leaf [$leaf getName], now on [$to getName] at [format %.0f [um [distance $at [lindex $nearest 1]]]] um"
            $term disconnect
            $term connect [output_net $to]
            incr left -1
            incr handed
        }
    }
}
puts "cts: $handed registers handed to a nearer leaf"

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

# Balance each domain against its latest leaf, from the region roots down through the tree drivers
# A driver gets delay cells for the gap between the target and the latest leaf below it, so that a
# late subtree is padded once near its top rather than at each of its leaves. clk_cfg is balanced to
# the leaves of clk_core, since the two are timed as synchronous. Its delay goes first on the mux's
# functional input, so that scan_clk does not pass it: there either up to the leader's arrival at its own
# mux input, which keeps the two trees level in shift, or the whole gap (cts_balance_before_mux).
# clk_smp is brought within an allowance of clk_core behind its mux, because in shift both run on scan_clk
# and their port registers are judged against one mean arrival.
set_propagated_clock [all_clocks]
set region_of {}
set domain_of {}
dict for {port members} $regions {
    foreach {region root} $members {
        foreach leaf [dict get $leaves $region] {
            dict set region_of [$leaf getName] $region
            dict set domain_of [$leaf getName] $port
        }
    }
}

# Time each leaf at its latest sink, found once
set probes {}
set stages [list mux 0 {*}[lsort -integer -unique [lmap node $nodes { lindex $node 0 }]]]
foreach stage $stages {
    for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
        update_clock_timing
        set leaf_times {}
        foreach {name leaf} [concat {*}[lmap {region members} $leaves { concat {*}[lmap leaf $members { list [$leaf getName] $leaf }] }]] {
            if {![dict exists $probes $name]} {
                set port [dict get $domain_of $name]
                set sinks [loads [output_net $leaf]]
                set times [lmap sink $sinks { late_arrival $sink $port }]
                dict set probes $name [lindex $sinks [lsearch -exact $times [tcl::mathfunc::max {*}$times]]]
            }
            dict set leaf_times $name [late_arrival [dict get $probes $name] [dict get $domain_of $name]]
        }
        set latest {}
        set latest_leaf {}
        dict for {name time} $leaf_times {
            set port [dict get $domain_of $name]
            if {![dict exists $latest $port] || $time > [dict get $latest $port]} {
                dict set latest $port $time
                dict set latest_leaf $port $name
            }
        }
        foreach {follower leader} $cts_balance_with {
            dict set latest $follower [expr {max([dict get $latest $follower], [dict get $latest $leader])}]
        }
        foreach {follower leader allowance} $cts_balance_near {
            dict set latest $follower [expr {max([dict get $latest $follower], [dict get $latest $leader] - $allowance)}]
        }
        set groups {}
        set targets {}
        if {$stage eq "mux"} {
            foreach {follower leader} $cts_balance_with {
                set input [[lindex [dict get $domains $follower] 0] findITerm A0]
                if {$cts_balance_before_mux eq "inputs"} {
                    set leader_input [[lindex [dict get $domains $leader] 0] findITerm A0]
                    lappend targets $input [expr {[late_arrival $leader_input $leader] - [late_arrival $input $follower] + $cts_balance_tolerance}]
                } else {
                    set names {}
                    foreach {region root} [dict get $regions $follower] {
                        lappend names {*}[lmap leaf [dict get $leaves $region] { $leaf getName }]
                    }
                    lappend groups $input $names
                }
            }
        } elseif {$stage == 0} {
            dict for {port members} $regions {
                foreach {region root} $members {
                    lappend groups $root [lmap leaf [dict get $leaves $region] { $leaf getName }]
                }
            }
        } else {
            foreach node $nodes {
                lassign $node depth driver below
                if {$depth == $stage} { lappend groups [clock_input $driver] [lmap leaf $below { $leaf getName }] }
            }
        }
        foreach {term names} $groups {
            set port [dict get $domain_of [lindex $names 0]]
            set time [tcl::mathfunc::max {*}[lmap name $names { dict get $leaf_times $name }]]
            lappend targets $term [expr {[dict get $latest $port] - $time - $cts_balance_tolerance}]
        }
        set inserted 0
        foreach {term gap} $targets {
            set cell [delay_cell $gap]
            if {$cell eq ""} continue
            clock_buffer $cell [list $term] [pin_xy $term]
            incr inserted
        }
        set times [lsort -real [dict values $leaf_times]]
        set count [llength $times]
        puts [format "cts: balance stage %s pass %d: %d delay cells; leaves from %.3f, median %.3f, 90%% %.3f, latest %s" $stage $pass $inserted \
            [lindex $times 0] [lindex $times [expr {$count / 2}]] [lindex $times [expr {$count * 9 / 10}]] \
            [join [lmap {port time} $latest { format "%s %.3f" $port $time }] {, }]]
        puts "cts: latest leaves [join [lmap {port name} $latest_leaf { list $port $name }] {, }]"
        if {$inserted == 0} break
    }

    # Legalize the stage's delay cells before the next stage times them
    detailed_placement
}
set_placement_padding -masters $padded_masters -left 1 -right 1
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

# Repair slew and load, then setup and hold at both corners, hold under its own slew limit
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set_max_transition $hold_max_transition [current_design]
repair_timing -hold -hold_margin $cts_hold_margin

# Legalize
set_placement_padding -masters $padded_masters -left 1 -right 1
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
