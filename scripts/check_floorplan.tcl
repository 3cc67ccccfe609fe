# Floorplan and scan check

# Reads the placed DEF named by PLACED_DEF, the layout settings, the floorplan record, the locked limits
# and the sign-off configuration, and fails on any target that the layout or the settings miss.
source flow/settings.tcl
set placed $::env(PLACED_DEF)
set record [file dirname [file dirname $placed]]/floorplan/floorplan.txt

# Targets of the floorplan and scan plan
set target(utilization) 0.55
set target(utilization_tolerance) 0.01
set target(placed_utilization_max) 0.68
set target(aspect_max) 1.5
set target(die_area_max) 5.955e6
set target(halo) 10.0
set target(side_halo) 30.0
set target(row_gap) 59.0
set target(column_gaps) {40.0 60.0}
set target(edge_grid) 6.9
set target(top_offset) 0.8
set target(chains) 16
set target(chain_limit) 1200
set target(mean_hop_max) 100.0
set target(buffer_orients) {MY R180 MY R180}
set target(table_orient) MX
set target(table_west_gap) 6.9
set target(table_row) 0

# Read the misses that the pending list holds for this check, under keys check-floorplan/ITEM
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] "\n"] {
        if {[regexp {^check-floorplan/(\S+)\s+(.*)$} $line -> item reason]} { dict set pending $item $reason }
    }
}

# Count a miss as a failure unless the pending list holds it, and a listed item that passes as one too
set failures 0
set open 0
proc check {name ok detail} {
    if {[dict exists $::pending $name]} {
        set state [expr {$ok ? "FAIL" : "OPEN"}]
        if {$ok} {
            set detail "$detail; passes, so remove its row from signoff/pending"
            incr ::failures
        } else {
            set detail "$detail; listed in signoff/pending"
            incr ::open
        }
    } else {
        set state [expr {$ok ? "PASS" : "FAIL"}]
        if {!$ok} { incr ::failures }
    }
    puts [format "check_floorplan: %-4s %-34s %s" $state $name $detail]
}

# Read the limits that bind the layers
set limits [read [open signoff/positano_avg.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# Hold the settings to the targets
check settings/utilization [expr {$target_utilization == $target(utilization)}] "target $target_utilization"
check settings/aspect [expr {$max_aspect_ratio <= $target(aspect_max)}] "at most $max_aspect_ratio"
check settings/halo [expr {$macro_halo >= $target(halo) && $macro_side_halo >= $target(side_halo)}] "$macro_halo um north and south, $macro_side_halo um east and west"
check settings/chains [expr {$scan_chain_count == $target(chains) && $scan_chain_limit <= $target(chain_limit)}] "$scan_chain_count chains of at most $scan_chain_limit"
check settings/signal_layers [expr {[lindex [split $signal_layers -] 1] eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer}] "signals $signal_layers, clocks $clock_layers, limit $top_layer"
check settings/grid_layer [expr {$strap_layer_horizontal eq $top_supply_layer}] "straps on $strap_layer_vertical and $strap_layer_horizontal, limit $top_supply_layer"

# Load the placed layout and time it by the layout constraints, which name every clock
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $placed
read_sdc $flow_sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
set aspect [expr {max($die_width / $die_height, $die_height / $die_width)}]
set die_area [expr {$die_width * $die_height}]
check outline [expr {$aspect <= $target(aspect_max) && $die_area < $target(die_area_max)}] \
    [format "%.1f x %.1f um, %.3f mm2, %.3f:1" $die_width $die_height [expr {$die_area / 1e6}] $aspect]

# Macros: orientation, grid, edges and gaps
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set table [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $table_pattern]
check macros/count [expr {[llength $macros] == 13 && [llength $table] == 1}] "[llength $macros] macros, table [join $table]"
foreach inst $macros {
    set box [$inst getBBox]
    set top [um [$box yMax]]
    set offset [expr {$top - floor(($top - $target(top_offset) + 0.01) / $target(edge_grid)) * $target(edge_grid)}]
    check macros/top_edge/[$inst getName] [expr {abs($offset - $target(top_offset)) < 0.02}] [format "top at %.2f um" $top]
    if {[string match $table_pattern [$inst getName]]} {
        set table_inst $inst
        continue
    }
    lappend buffers [list [um [$box xMin]] [um [$box yMin]] $inst]
}
set rows [lsort -unique -real [lmap entry $buffers { lindex $entry 1 }]]
set columns [lsort -unique -real [lmap entry $buffers { lindex $entry 0 }]]
check macros/grid [expr {[llength $rows] == 4 && [llength $columns] == 3}] "[llength $columns] columns of [llength $rows] rows"

# Table: 6.9 um inside the west edge of the core and level with the lowest buffer row
if {[info exists table_inst]} {
    set box [$table_inst getBBox]
    set west [expr {[um [$box xMin]] - [um [$core xMin]]}]
    set south [um [$box yMin]]
    set level [lindex $rows $target(table_row)]
    check macros/table [expr {[$table_inst getOrient] eq $target(table_orient) && abs($west - $target(table_west_gap)) < 0.01 && abs($south - $level) < 0.01}] \
        [format "%s, %.1f um from the west edge, bottom at %.2f um with its buffer row at %.2f um" [$table_inst getOrient] $west $south $level]
} else {
    check macros/table 0 "no macro matches $table_pattern"
}
foreach entry $buffers {
    lassign $entry x y inst
    set row [lsearch -real $rows $y]
    check macros/orient/[$inst getName] [expr {[$inst getOrient] eq [lindex $target(buffer_orients) $row]}] "[$inst getOrient] in row [expr {$row + 1}] from the south"
}
set east_edge [tcl::mathfunc::max {*}[lmap inst $macros { um [[$inst getBBox] xMax] }]]
check macros/east_halo [expr {abs($east_edge + $east_halo - [um [$core xMax]]) < 0.01}] [format "east column ends at %.2f, its halo at the core edge %.2f" $east_edge [um [$core xMax]]]
proc gap {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    return [um [expr {max($dx, $dy)}]]
}
set table_closest 1e9
foreach first $macros {
    foreach second $macros {
        if {$first ne $second && [string match $table_pattern [$first getName]]} {
            set table_closest [expr {min($table_closest, [gap $first $second])}]
        }
    }
}
set macro_width [um [[[lindex $buffers 0 2] getMaster] getWidth]]
set macro_height [um [[[lindex $buffers 0 2] getMaster] getHeight]]
set column_gaps [lmap west [lrange $columns 0 end-1] east [lrange $columns 1 end] { format %.2f [expr {$east - $west - $macro_width}] }]
set row_gaps [lmap south [lrange $rows 0 end-1] north [lrange $rows 1 end] { format %.2f [expr {$north - $south - $macro_height}] }]
check macros/column_gaps [expr {[llength $column_gaps] == 2 && [lindex [lsort -real [lmap gap $column_gaps want $target(column_gaps) { expr {abs($gap - $want)} }]] end] < 0.01}] \
    "[join $column_gaps {, }] um from the west (specification $target(column_gaps))"
check macros/row_gaps [expr {[llength $row_gaps] == 3 && [tcl::mathfunc::min {*}$row_gaps] >= $target(row_gap)}] "[join $row_gaps {, }] um from the south (at least $target(row_gap))"
set table_least [expr {2 * $target(side_halo)}]
check macros/table_gap [expr {$table_closest >= $table_least}] [format "table %.1f um from its nearest macro (at least %.0f)" $table_closest $table_least]

# Keep-outs: no cell inside a macro's halo
set intruders {}
set halos [lmap inst $macros { set box [$inst getBBox]; list [expr {[um [$box xMin]] - $macro_side_halo}] [expr {[um [$box yMin]] - $macro_halo}] [expr {[um [$box xMax]] + $macro_side_halo}] [expr {[um [$box yMax]] + $macro_halo}] }]
set cell_area 0.0
set tap_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![[$inst getMaster] isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001 && [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001} {
            lappend intruders [$inst getName]
        }
    }
}
check keepouts [expr {![llength $intruders]}] "[llength $intruders] cells inside a halo of ${macro_side_halo} by ${macro_halo} um [lrange $intruders 0 4]"

# Utilization: at the floorplan by its record, and as placed, over the core outside macros and halos
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    set x0 [expr {max($x0, [um [$core xMin]])}]
    set y0 [expr {max($y0, [um [$core yMin]])}]
    set x1 [expr {min($x1, [um [$core xMax]])}]
    set y1 [expr {min($y1, [um [$core yMax]])}]
    set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
}
set floorplan_utilization -1
if {[file exists $record]} {
    foreach line [split [read [open $record]] "\n"] {
        if {[lindex $line 0] eq "utilization"} { set floorplan_utilization [lindex $line 1] }
    }
}
# The outline is frozen from the cell area at RTL freeze, so a later netlist with fewer cells stands under the
# target; only the sized outline itself is held to it within the tolerance
if {[llength $frozen_core]} {
    check utilization/floorplan [expr {$floorplan_utilization > 0 && $floorplan_utilization <= $target(utilization) + $target(utilization_tolerance)}] \
        [format "%.1f%% by the floorplan record (at most %.0f%%, outline frozen)" [expr {100 * $floorplan_utilization}] [expr {100 * $target(utilization)}]]
} else {
    check utilization/floorplan [expr {abs($floorplan_utilization - $target(utilization)) <= $target(utilization_tolerance)}] \
        [format "%.1f%% by the floorplan record (target %.0f%%)" [expr {100 * $floorplan_utilization}] [expr {100 * $target(utilization)}]]
}
set placed_utilization [expr {$cell_area / $free}]
check utilization/placed [expr {$placed_utilization <= $target(placed_utilization_max)}] \
    [format "%.1f%% of %.0f um2, taps aside (at most %.0f%%)" [expr {100 * $placed_utilization}] $free [expr {100 * $target(placed_utilization_max)}]]

# Pins: side, stretch and layer, and the fixed place of every pin
set fixed_places [dict create]
set source [open $pin_place_file]
foreach line [split [read $source] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name edge layer x0 y0 x1 y1
    dict set fixed_places $name [list $edge [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
close $source
set misplaced {}
set layers {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    dict set layers [[$box getTechLayer] getName] 1
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x < 1 ? "left" : $x > $die_width - 1 ? "right" : $y < 1 ? "bottom" : $y > $die_height - 1 ? "top" : "inside"}]
    if {[dict exists $fixed_places $name]} {
        lassign [dict get $fixed_places $name] fixed_edge fixed_x fixed_y
        if {$side ne $fixed_edge || abs($x - $fixed_x) > 0.005 || abs($y - $fixed_y) > 0.005} {
            lappend misplaced "$name ($side [format %.3f $x] [format %.3f $y] um, fixed at $fixed_edge $fixed_x $fixed_y)"
        }
        set regional 0
        foreach {patterns edge from to} $pin_regions {
            foreach pattern $patterns { if {[string match $pattern $name]} { set regional 1 } }
        }
        if {!$regional} continue
    }
    set wanted ""
    foreach {patterns edge from to} $pin_regions {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} { set wanted [list $edge $from $to] }
        }
    }
    lassign $wanted edge from to
    set along [expr {$edge in {top bottom} ? $x / $die_width : $y / $die_height}]
    if {$wanted eq "" || $side ne $edge || $along < $from - 0.001 || $along > $to + 0.001} {
        lappend misplaced "$name ($side [format %.3f $along])"
    }
}
check pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 3]"
set pin_layers [lsort [dict keys $layers]]
check pins/layers [expr {[lsort [list $pin_layer_horizontal $pin_layer_vertical]] eq $pin_layers}] "pins on $pin_layers"

# Routing layers: only the grid's straps above the signal layers
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([um [$box getDX]], [um [$box getDY]]) > 2.0} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
check routing/supply_layers [expr {[lsort [dict keys $supply_layers]] eq [lsort [list met1 $strap_layer_vertical $strap_layer_horizontal]]}] "supply wires on [lsort [dict keys $supply_layers]]"

# Sign-off supply sources: on the met5 strap ends at the west and east core edges
set ends {}
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer_horizontal || [$box getDX] < [$box getDY]} continue
            # Join the pieces of one strap, which is wider across the SRAMs
            set key [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            set span [list [um [$box xMin]] [um [$box xMax]]]
            if {[dict exists $ends $net $key]} {
                lassign [dict get $ends $net $key] west east
                set span [list [expr {min($west, [um [$box xMin]])}] [expr {max($east, [um [$box xMax]])}]]
            }
            dict set ends $net $key $span
        }
    }
}
set configuration [read [open [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/positano_avg.toml"}]]]
foreach net [list $power_net $ground_net] {
    set given 0
    set off {}
    set start [string first "sources.$net" $configuration]
    if {$start >= 0} {
        set list [string range $configuration $start [string first "\n\]" $configuration $start]]
        foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $list] {
            incr given
            set key [format %.3f $y]
            if {$layer ne $strap_layer_horizontal || ![dict exists $ends $net $key]} { lappend off "$x $y"; continue }
            lassign [dict get $ends $net $key] west east
            if {$x < $west || $x > $east || min($x - $west, $east - $x) > 5.0} { lappend off "$x $y" }
        }
    }
    set straps [dict size [dict get $ends $net]]
    check power/sources/$net [expr {$given == 2 * $straps && ![llength $off]}] "$given points for $straps straps, [llength $off] off a strap end [lrange $off 0 2]"
}

# Scan chains: trace each from its scan_in to its scan_out port
foreach clock {clk_core clk_smp clk_cfg} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock [get_clocks $clock] -cells] {
            set domain([[sta::sta_to_db_inst $cell] getName]) "$clock $edge"
        }
    }
}
# Find the readers of a net through the buffers and inverter pairs that repairs put in, and note those
# that an odd number of inverters reaches
set repeater_pattern {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp|bufinv)_\d+$}
proc readers {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::repeater_pattern $master]} {
            set out [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }] 0]
            set count [expr {$inversions + [regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]}]
            if {$out ne "" && $out ne "NULL"} { lappend found {*}[readers $out $count] }
        } else {
            lappend found $iterm
            set ::inverted($iterm) [expr {$inversions % 2}]
        }
    }
    foreach port [$net getBTerms] {
        lappend found $port
        set ::inverted($port) [expr {$inversions % 2}]
    }
    return $found
}
set chained {}
set faults {}
set lengths {}
set hops {}
for {set index 0} {$index < $target(chains)} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set step [lsearch -all -inline -glob [lmap reader [readers [$port getNet]] { expr {[$reader getTypeName] eq "dbITerm" && [[$reader getMTerm] getName] eq "SCD" ? $reader : [continue]} }] *]
    set order {}
    while {[llength $step] == 1} {
        set inst [[lindex $step 0] getInst]
        if {[dict exists $chained [$inst getName]]} { lappend faults "loop at [$inst getName]"; break }
        dict set chained [$inst getName] $index
        lappend order $inst
        set next [readers [[$inst findITerm Q] getNet]]
        set step [lmap reader $next { expr {[$reader getTypeName] eq "dbITerm" && [[$reader getMTerm] getName] eq "SCD" ? $reader : [continue]} }]
        foreach reader $next {
            if {$inverted($reader) && ([$reader getTypeName] eq "dbBTerm" || [[$reader getMTerm] getName] eq "SCD")} {
                lappend faults "chain $index inverts after [$inst getName]"
            }
        }
        set ports [lmap reader $next { expr {[$reader getTypeName] eq "dbBTerm" ? [$reader getName] : [continue]} }]
        if {![llength $step]} {
            if {"scan_out\[$index\]" ni $ports} { lappend faults "chain $index ends at [$inst getName] without scan_out\[$index\]" }
        }
    }
    if {[llength $step] > 1} { lappend faults "chain $index forks after [llength $order] flops" }
    lappend lengths [llength $order]
    set keys [lsort -unique [lmap inst $order { expr {[info exists domain([$inst getName])] ? $domain([$inst getName]) : "none"} }]]
    if {[llength $keys] != 1 || $keys eq "none"} { lappend faults "chain $index spans domains $keys" }
    set length 0.0
    for {set at 1} {$at < [llength $order]} {incr at} {
        lassign [[lindex $order [expr {$at - 1}]] getLocation] x0 y0
        lassign [[lindex $order $at] getLocation] x1 y1
        set length [expr {$length + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    lappend hops [expr {[llength $order] > 1 ? $length / ([llength $order] - 1) : 0}]

    # Hold synchronizer stages together: a stage whose flop reads another domain, a port or a constant,
    # and whose output only one flop reads, is followed in the chain by that flop, and never ends it
    foreach inst $order at [lrange [concat $order {{}}] 1 end] {
        set functional [lmap reader [readers [[$inst findITerm Q] getNet]] { expr {[$reader getTypeName] eq "dbITerm" && [[$reader getMTerm] getName] ne "SCD" ? $reader : [continue]} }]
        if {[llength $functional] != 1 || [[[lindex $functional 0] getMTerm] getName] ne "D"} continue
        set reader [[[lindex $functional 0] getInst] getName]
        if {![info exists domain($reader)] || $domain($reader) ne $domain([$inst getName])} continue
        set source [[[$inst findITerm D] getNet] getFirstDriverTerm]
        while {$source ne "NULL" && [$source getTypeName] eq "dbITerm" && [regexp $repeater_pattern [[[$source getInst] getMaster] getName]]} {
            set source [[[[$source getInst] findITerm A] getNet] getFirstDriverTerm]
        }
        set foreign [expr {$source eq "NULL" || [$source getTypeName] ne "dbITerm" || [string match *conb* [[[$source getInst] getMaster] getName]]}]
        if {!$foreign && [info exists domain([[$source getInst] getName])]} {
            set foreign [expr {$domain([[$source getInst] getName]) ne $domain([$inst getName])}]
        }
        if {$foreign && [[lindex $functional 0] getInst] ne $at} {
            lappend faults "chain $index: synchronizer stage [$inst getName] is not followed by its next stage"
        }
    }
}
set unchained 0
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} { incr unchained }
}
check chains/count [expr {[llength $lengths] == $target(chains) && [tcl::mathfunc::min {*}$lengths] > 0}] "[llength $lengths] chains of [join $lengths {, }] flops"
check chains/limit [expr {[tcl::mathfunc::max {*}$lengths] <= $target(chain_limit)}] "longest [tcl::mathfunc::max {*}$lengths] flops"
check chains/complete [expr {!$unchained}] "$unchained scan flops on no chain"
check chains/structure [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 2]"
check chains/order [expr {[tcl::mathfunc::max {*}$hops] <= $target(mean_hop_max)}] [format "mean hop at most %.1f um" [tcl::mathfunc::max {*}$hops]]

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
if {$open} {
    puts "check_floorplan: PASS, with $open [expr {$open == 1 ? "item" : "items"}] open in signoff/pending"
} else {
    puts "check_floorplan: PASS"
}
