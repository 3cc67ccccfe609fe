# Global placement of positano_avg

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $flow_sdc
source $platform/setRC.tcl
set_extraction_rules_file $slow_rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Find the columns and rows of the buffer macros
set core [$block getCoreArea]
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match $table_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
}
set column_edges [lsort -integer -stride 2 -index 0 $columns]
set row_edges [lsort -integer -stride 2 -index 0 $rows]
set buffer_west [lindex $column_edges 0]
set buffer_south [lindex $row_edges 0]

# Keep the placer thin in the channels between buffer macros and in the band over them, so that these
# hold the capture, parity select and write logic of their macros and leave their tracks to the wires
# that pass along them. The blockages serve global placement only and are taken out after it, because
# the taps under them would fail the placement check.
set blockages {}
set channel_blockages {}
if {$channel_density > 0} {
    foreach {west east} [lrange $column_edges 0 end-2] {next_west -} [lrange $column_edges 2 end] {
        lappend blockages [list $east $buffer_south $next_west [lindex $row_edges end]]
    }
    foreach {south north} [lrange $row_edges 0 end-2] {next_south -} [lrange $row_edges 2 end] {
        lappend blockages [list $buffer_west $north [$core xMax] $next_south]
    }
    lappend blockages [list $buffer_west [lindex $row_edges end] [$core xMax] [$core yMax]]

    # Treat the band under the table macro and the first column, and the table's east gap, as channels too,
    # so that no unit straddles the table's row
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $table_pattern [$inst getName]]} { set table_box [$inst getBBox] }
    }
    lappend blockages [list $buffer_west [$core yMin] [lindex $column_edges 1] $buffer_south]
    lappend blockages [list [$table_box xMax] [$table_box yMin] $buffer_west [$table_box yMax]]

    # Hold the mouth of the table's east gap thin, where its wires turn into the strip
    lassign $table_gap_mouth mouth_west mouth_depth
    set mouth_west [expr {[$table_box xMax] - round($mouth_west * $dbu)}]
    set mouth_depth [expr {round($mouth_depth * $dbu)}]
    if {$table_gap_mouth_side eq "south"} {
        lappend blockages [list $mouth_west [expr {[$table_box yMin] - $mouth_depth}] $buffer_west [$table_box yMin]]
    } else {
        lappend blockages [list $mouth_west [$table_box yMax] $buffer_west [expr {[$table_box yMax] + $mouth_depth}]]
    }

    # Hold the south band thin at the foot of the column gaps west of slots 2 and 3 and under the west end
    # of the column east of each, where the return data from the south pins meets the write data that
    # climbs the gap
    foreach {- east} [lrange $column_edges 0 end-2] {next_west -} [lrange $column_edges 2 end] {
        lappend blockages [list $east [$core yMin] [expr {$next_west + round($column_gap_mouth * $dbu)}] $buffer_south]
    }
    foreach box $blockages {
        lappend channel_blockages [create_blockage -region [lmap value $box { um $value }] -max_density $channel_density]
    }
    puts "place: [llength $blockages] channel blockages at $channel_density% density"

    # Hold the rest of the south band under slots 2 and 3 below the strip's density, where the return data
    # meets its staging registers
    set band_blockages {}
    foreach {west east} [lrange $column_edges 2 end] {
        if {$east == [lindex $column_edges end]} { set east [$core xMax] }
        lappend band_blockages [list [expr {$west + round($column_gap_mouth * $dbu)}] [$core yMin] $east $buffer_south]
    }

    # Hold the band between the table and the core's south edge at that density too, not as a channel: with
    # the settings copy rows in the strip, the writer's FIFO otherwise went under slot 1, and its clock
    # leaves came last in clk_core (runs record R40)
    if {[$table_box yMin] - [$core yMin] < [$core yMax] - [$table_box yMax]} {
        lappend band_blockages [list [$core xMin] [$core yMin] [$table_box xMax] [$table_box yMin]]
    }
    foreach box $band_blockages {
        lappend channel_blockages [create_blockage -region [lmap value $box { um $value }] -max_density $south_band_density]
    }
    puts "place: [llength $band_blockages] south band blockages at $south_band_density% density"

    # Keep room beside the clk_core pin, where the tree stage stands the controllers, the root gates and their
    # enable registers: legalized among dense logic they spread, and their loads slowed every leaf
    lassign $clock_root_room room_width room_height room_density
    set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
    set pin_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
    set room [list [$core xMin] [expr {$pin_y - round($room_height / 2.0 * $dbu)}] \
        [expr {[$core xMin] + round($room_width * $dbu)}] [expr {$pin_y + round($room_height / 2.0 * $dbu)}]]
    lappend channel_blockages [create_blockage -region [lmap value $room { um $value }] -max_density $room_density]
    puts "place: room of [join $clock_root_room { x }]% at the clk_core pin"
}

# Place once with floating pins, then put the pins where the cells want them
global_placement -skip_io -density $place_density -random_seed $place_seed
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Stand the register of each pinned port at its pin, and hold it there while placing for timing
# Without this the placer may pull a unit's port registers towards its logic, so that their wires run to
# the pins through the table's passages: after the leaf clock gates went in, the writer's 64 data registers
# stood 600 um north of their pins.
set inset [expr {round($port_register_inset * $dbu)}]
set pinned {}
foreach port [$block getBTerms] {
    if {![llength [lmap pattern $pinned_ports { expr {[string match $pattern [$port getName]] ? 1 : [continue]} }]]} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set registers {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [[$term getMTerm] getName] in {D Q}} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 1} continue
    set inst [lindex $registers 0]
    set box [$port getBBox]
    set x [expr {max([$core xMin] + $inset, min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - $inset))}]
    set y [expr {max([$core yMin] + $inset, min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $inset))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pinned $inst
}
puts "place: [llength $pinned] port registers stood at their pins"

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }
foreach inst $pinned { $inst setPlacementStatus PLACED }
write_db $::env(STAGE_OUTPUT)
