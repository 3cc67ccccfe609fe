# Spare cells of positano_avg

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros with their halos, which detailed placement clears of cells
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {round($macro_side_halo * $dbu)}]
    set end [expr {round($macro_halo * $dbu)}]
    lappend halos [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $end}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $end}]]
}
proc in_halo {x y} {
    foreach box $::halos {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Collect the cells of the function where global placement put them
# Global placement leaves a few cells over macros and in their halos: those are left out, so that no
# group is placed where legalization will push it away.
set bin [expr {round($spare_bin * $dbu)}]
set skipped 0
set function_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match $tap_master [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[in_halo $x $y]} {
        incr skipped
        continue
    }
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    incr count($key)
    incr sum_x($key) $x
    incr sum_y($key) $y
    incr function_cells
}
if {$function_cells == 0} {
    puts stderr "spares: no placed cells of the function"
    exit 1
}
set bins [lsort [array names count]]
foreach key $bins {
    set centre($key) [list [expr {$sum_x($key) / $count($key)}] [expr {$sum_y($key) / $count($key)}]]
    set uncovered($key) $count($key)
}
puts "spares: $function_cells cells of the function in [llength $bins] bins of $spare_bin um, $skipped more over macros and halos left out"

# List for each bin the bins whose cells a group at its centre reaches
# The placing reach is shorter than the specification's, for the bins' own size and for legalization.
set reach [expr {round($spare_place_reach * $dbu)}]
set span [expr {$reach / $bin + 1}]
foreach key $bins {
    lassign $key bx by
    lassign $centre($key) x y
    set near($key) {}
    for {set dx -$span} {$dx <= $span} {incr dx} {
        for {set dy -$span} {$dy <= $span} {incr dy} {
            set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![info exists centre($other)]} continue
            lassign $centre($other) ox oy
            if {hypot($ox - $x, $oy - $y) <= $reach} { lappend near($key) $other }
        }
    }
    set score($key) 0
    foreach other $near($key) { incr score($key) $uncovered($other) }
}

# Place groups one at a time where they reach the most cells that no group reaches yet
set chosen {}
while 1 {
    set best ""
    set best_score 0
    foreach key $bins {
        if {$score($key) > $best_score || ($score($key) == $best_score && $best ne "" && $key < $best)} {
            set best $key
            set best_score $score($key)
        }
    }
    if {$best_score == 0} break
    lappend chosen $best
    foreach other $near($best) {
        if {$uncovered($other) == 0} continue
        set covered $uncovered($other)
        set uncovered($other) 0
        foreach neighbour $near($other) { incr score($neighbour) -$covered }
    }
}

# Drop groups whose cells are all reached by others, the latest placed first
foreach key $bins { set reached($key) 0 }
foreach key $chosen {
    foreach other $near($key) { incr reached($other) }
}
set kept {}
foreach key [lreverse $chosen] {
    set needed 0
    foreach other $near($key) {
        if {$reached($other) < 2} { set needed 1; break }
    }
    if {$needed} {
        lappend kept $key
    } else {
        foreach other $near($key) { incr reached($other) -1 }
    }
}
set places [lmap key $kept { set centre($key) }]
puts "spares: [llength $chosen] groups placed, [llength $places] kept after dropping those that others cover"
puts "spares: [llength $places] groups reach every cell within $spare_place_reach um"

# Number the groups from the south-west, row by row of the bin grid
set places [lsort -command {apply {{a b} {
    set row [expr {[lindex $a 1] / $::bin - [lindex $b 1] / $::bin}]
    expr {$row != 0 ? $row : [lindex $a 0] - [lindex $b 0]}
}}} $places]

# Build each group around its place, tied through its own tie cell
# The cells stand in a small block of rows centred on the place, and detailed placement legalizes them.
set tie_master [$db findMaster $spare_tie_master]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set index 0
set spare_cells 0
foreach place $places {
    lassign $place x y
    set group [format spare_g%03d $index]
    incr index
    set tie_net [odb::dbNet_create $block ${group}_lo]
    $tie_net setSigType SIGNAL
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    [$tie findITerm LO] connect $tie_net
    set members [list $tie]
    foreach {kind master_name copies} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            puts stderr "spares: no master $master_name"
            exit 1
        }
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create $block $master ${group}_${kind}_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend members $inst
        }
    }
    set rows [expr {([llength $members] + $spare_group_columns - 1) / $spare_group_columns}]
    for {set row 0} {$row < $rows} {incr row} {
        set line [lrange $members [expr {$row * $spare_group_columns}] [expr {($row + 1) * $spare_group_columns - 1}]]
        set width 0
        foreach inst $line { incr width [[$inst getMaster] getWidth] }
        set left [expr {$x - $width / 2}]
        set bottom [expr {$y + round(($row - $rows / 2.0) * $row_height)}]
        foreach inst $line {
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }

    # Keep every repair and resizing off the group; the flip-flops stay free, since a fixed flop stops the tree builder
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    incr spare_cells [llength $members]
}
puts "spares: $index groups of [expr {$spare_cells / max($index, 1)}] cells, $spare_cells in all"
write_db $::env(STAGE_OUTPUT)
