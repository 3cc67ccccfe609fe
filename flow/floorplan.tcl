# Floorplan of positano_avg

source flow/settings.tcl
set netlist $::env(STAGE_INPUT)
set output $::env(STAGE_OUTPUT)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# Measure the cell area with scan flops in place of plain ones
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master_name -> prefix rest]} { return "" }
    set twin [$::db findMaster ${prefix}s$rest]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}
proc scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set cell_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isSequential] && ![scan_excluded [$inst getName]]} {
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
            incr flops
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: [llength $srams] macros, $flops flops to be scanned, cell area [format %.0f $cell_area] um2 with scan flops"

# Size the macro grid
set sram [$db findMaster $sram_master]
set macro_width [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set row_site $found }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
set row_pitch [snap [expr {$macro_height + $row_gap_least}] $macro_edge_grid]
set columns_width [expr {3 * $macro_width + [tcl::mathop::+ {*}$column_gaps] + $east_halo}]

# Stack the buffer rows over the south band, each macro top just above a multiple of the edge grid
set core_lly [snap $core_margin(south) $row_height]
set core_llx [snap $core_margin(west) $site_width]
proc stack {south} {
    global core_lly macro_height macro_top_offset macro_edge_grid row_pitch north_band row_height
    set first_top [snap [expr {$core_lly + $south + $macro_height - $macro_top_offset}] $macro_edge_grid]
    set first_row_y [expr {$first_top + $macro_top_offset - $macro_height}]
    set last_top [expr {$first_row_y + 3 * $row_pitch + $macro_height}]
    return [list $first_row_y $last_top [snap [expr {$last_top + $north_band - $core_lly}] $row_height]]
}

# Work out the core from the utilization over the area outside macros and halos: the width from the
# cells, and where the table macro needs a wider west strip, a lower south band in its place
set halo_width [expr {$macro_width + 2 * $macro_side_halo}]
set halo_height [expr {$macro_height + 2 * $macro_halo}]
# Count the halos inside the core only: the west halo of a flush table reaches past it
# The table's east halo reaches across its whole east gap.
set table_east_halo [expr {$table_east_gap_least - $macro_side_halo}]
set blocked [expr {13 * $halo_width * $halo_height - max(0.0, $macro_side_halo - $table_west_gap) * $halo_height \
    + ($table_east_halo - $macro_side_halo) * $halo_height}]
set table_least [expr {$table_west_gap + $macro_width + $table_east_gap_least}]
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height south_band
    lassign [stack $south_band] first_row_y last_top
} else {
    lassign [stack $south_band] first_row_y last_top core_height
    set core_width [snap [expr {($cell_area / $target_utilization + $blocked) / $core_height}] $site_width]
    if {$core_width - $columns_width < $table_least} {
        puts "floorplan: the cells need a west strip of [format %.1f [expr {$core_width - $columns_width}]] um, widened to $table_least um for the table macro"
        set core_width [snap [expr {$columns_width + $table_least}] $site_width]
        set die_width [expr {$core_llx + $core_width + $core_margin(east)}]
        while {$south_band - $macro_edge_grid >= $south_band_least} {
            lassign [stack $south_band] first_row_y last_top core_height
            if {$cell_area / ($core_width * $core_height - $blocked) >= $target_utilization} break
            set lower [lindex [stack [expr {$south_band - $macro_edge_grid}]] 2]
            if {$die_width / ($core_lly + $lower + $core_margin(north)) > $max_aspect_ratio} break
            set south_band [expr {$south_band - $macro_edge_grid}]
        }
        lassign [stack $south_band] first_row_y last_top core_height
        puts "floorplan: south band lowered to [format %.1f $south_band] um"
    }
}
set core_ury [expr {$core_lly + $core_height}]
set core_urx [expr {$core_llx + $core_width}]
set die_width [expr {$core_urx + $core_margin(east)}]
set die_height [expr {$core_ury + $core_margin(north)}]
set free_area [expr {$core_width * $core_height - $blocked}]
set utilization [expr {$cell_area / $free_area}]
set aspect [expr {max($die_width / $die_height, $die_height / $die_width)}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2, %.3f:1), core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $aspect $core_width $core_height [expr {100 * $utilization}]]
if {$aspect > $max_aspect_ratio || $die_width * $die_height > $max_die_area_um2} {
    puts stderr "floorplan: the outline breaks the aspect or area limit"
    exit 1
}

initialize_floorplan -site $site \
    -die_area [lmap value [list 0 0 $die_width $die_height] { format %.3f $value }] \
    -core_area [lmap value [list $core_llx $core_lly $core_urx $core_ury] { format %.3f $value }]
source $platform/make_tracks.tcl

# Place the buffer macros, a column for each slot, alternating FN and S from the south
set table [lmap inst $srams { expr {[string match $table_pattern [$inst getName]] ? $inst : [continue]} }]
if {[llength $srams] != 13 || [llength $table] != 1} {
    puts stderr "floorplan: expected one table macro ($table_pattern) among 13 macros, found [llength $table] of [llength $srams]"
    exit 1
}
foreach slot $buffer_columns column {0 1 2} {
    foreach bank $buffer_rows row {0 1 2 3} {
        set pattern [format $buffer_pattern $slot $bank]
        set inst [lmap one $srams { expr {[string match $pattern [$one getName]] ? $one : [continue]} }]
        if {[llength $inst] != 1} {
            puts stderr "floorplan: [llength $inst] macros match $pattern"
            exit 1
        }
        set x [expr {$core_urx - $east_halo - (3 - $column) * $macro_width - [tcl::mathop::+ 0 {*}[lrange $column_gaps $column end]]}]
        set y [expr {$first_row_y + $row * $row_pitch}]
        set orient [expr {$row % 2 ? "R180" : "MY"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# Place the table macro in the south-west, level with the lowest buffer row. Its register port faces north
# into the west strip, and its interpolator port faces the south band, where the read data is captured.
set table_x [expr {$core_llx + $table_west_gap}]
place_macro -macro_name [[lindex $table 0] getName] -location [list $table_x [expr {$first_row_y + $table_row * $row_pitch - $table_drop}]] \
    -orientation $table_orient -exact
[lindex $table 0] setPlacementStatus FIRM
foreach inst $srams {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s at %.2f %.2f, top %.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
}

# Cut rows under macros and halos, drop pieces too short for a tap, then place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_side_halo -halo_width_y $macro_halo \
    -row_min_width $tap_row_least

# Take out the rows left in the table's east gap, with their taps
set table_box [[lindex $table 0] getBBox]
set gap_west [expr {[$table_box xMax] + round($macro_side_halo * $dbu)}]
set gap_east [expr {[$table_box xMax] + round($table_east_halo * $dbu)}]
set gap_north [expr {[$table_box yMax] + round($macro_halo * $dbu)}]
set gap_south [expr {[$table_box yMin] - round($macro_halo * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east && [$box yMax] <= $gap_north && [$box yMin] >= $gap_south} {
        foreach inst [$block getInsts] {
            set spot [$inst getBBox]
            if {[$spot xMin] >= [$box xMin] && [$spot xMax] <= [$box xMax] && [$spot yMin] == [$box yMin]} { odb::dbInst_destroy $inst }
        }
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows taken out of the table's east gap"

# Fix every pin with its shape from the pin table, as release 1.2 has it
# The pin is drawn directly rather than placed, because the pin placer rounds a 0.485 um depth up to 0.49 um.
set fixed_pins 0
set source [open $pin_place_file]
foreach line [split [read $source] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name edge layer x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        puts stderr "floorplan: pin $name of $pin_place_file is not a port"
        exit 1
    }
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus FIRM
    incr fixed_pins
}
close $source
puts "floorplan: $fixed_pins pins fixed with the shapes of $pin_place_file"

# Constrain and place the other pins by side
foreach {patterns edge from to} $pin_regions {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
    set_io_pin_constraint -pin_names $names -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Record the floorplan
set report [open [file rootname $output].txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "free_area_um2 [format %.1f $free_area]"
puts $report "utilization [format %.4f $utilization]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "core_um [format %.2f $core_llx] [format %.2f $core_lly] [format %.2f $core_urx] [format %.2f $core_ury]"
puts $report "scan_flops $flops"
puts $report "south_band_um [format %.2f $south_band]"
close $report
write_db $output
