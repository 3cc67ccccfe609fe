# Abstract of positano_avg

# Inputs: STAGE_INPUT (final database) and STAGE_OUTPUT (the LEF file)
source flow/settings.tcl
set open_layer $strap_layer_horizontal

proc fail {message} {
    puts stderr "handoff_lef: $message"
    exit 1
}

foreach name {STAGE_INPUT STAGE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(STAGE_INPUT)]} { fail "$::env(STAGE_INPUT) is missing" }

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $open_layer]

# Make sure that the strap layer holds supplies alone
# Only then may the abstract leave it open, with the straps standing as the supply pins.
set signal_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            if {[$via getTopLayer] eq $top_layer} { incr signal_shapes }
        } elseif {[$shape getTechLayer] eq $top_layer} {
            incr signal_shapes
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_layer} { incr signal_shapes }
        }
    }
}
if {$signal_shapes} { fail "$signal_shapes signal shapes on $open_layer, which the abstract would leave open" }

# Write the abstract with every occupied layer blocked over the whole block
# The chip must not route over the block on met1 to met4, where small gaps between the block's wires would
# otherwise stand open. The default bloat merges the straps, 12 um apart, into one blockage as well.
set blocked $::env(STAGE_OUTPUT).blocked
write_abstract_lef -bloat_occupied_layers $blocked

# Open the strap layer between the straps
set file [open $blocked]
set text [read $file]
close $file
set pattern "\n    LAYER $open_layer ;\n     RECT \[^\n\]*;"
set obstructions [regexp -inline {\n  OBS\n.*?\n  END\n} $text]
if {[llength $obstructions] != 1 || [regsub -all $pattern [lindex $obstructions 0] {} opened] != 1} {
    fail "no single $open_layer blockage found in the obstructions of $blocked"
}
set file [open $::env(STAGE_OUTPUT) w]
puts -nonewline $file [string map [list [lindex $obstructions 0] $opened] $text]
close $file
file delete $blocked
puts "handoff_lef: abstract written to $::env(STAGE_OUTPUT), $open_layer open between the supply straps"
