# Routed design delays as SDF

# Inputs: STAGE_INPUT (routed database, .odb or .def), SDF_CORNER (slow, typical or fast), SDF_OUTPUT,
# and SDF_SPEF, the extracted parasitics of that corner. Without SDF_SPEF the router extracts the
# wires itself with the kit's rules of the corner.
source flow/settings.tcl
source flow/settings_backend.tcl

proc fail {message} {
    puts stderr "write_sdf: FAIL: $message"
    exit 1
}

foreach name {STAGE_INPUT SDF_CORNER SDF_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(STAGE_INPUT)
set corner $::env(SDF_CORNER)
set spef [expr {[info exists ::env(SDF_SPEF)] ? $::env(SDF_SPEF) : ""}]
if {![file exists $database]} { fail "$database is missing" }
if {![info exists corner_lib($corner)]} { fail "no corner $corner" }
if {$spef ne "" && ![file exists $spef]} { fail "$spef is missing" }

# Read the routed design at the corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($corner)
read_liberty $sram_lib
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

# Drive and load the ports as the constraints do
# No clock or case analysis is set, so that every arc of the clock muxes and gates gets its delay.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Take the wires from the extracted SPEF, else extract them here
if {$spef ne ""} {
    read_spef $spef
    set source "[file tail $spef]"
} else {
    # Pass the extraction to the timer through a SPEF beside the SDF, since it takes parasitics only that way
    set rules [dict get {slow max typical nom fast min} $corner]
    set spef [file rootname $::env(SDF_OUTPUT)].spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    read_spef $spef
    set source "the router's own extraction ($rules rules)"
}
puts "write_sdf: [file tail $database] at $corner ([file tail $corner_lib($corner)]), parasitics from $source"

# Show the nets that the parasitics leave out
report_parasitic_annotation

# Write delays and timing checks, with a typical value between the early and late one
# Arcs that timing leaves out, such as the reset-to-output arcs, get their delays too, because the
# simulator would otherwise take them as zero.
file mkdir [file dirname $::env(SDF_OUTPUT)]
write_sdf -divider . -include_typ -compute_unused_arcs -digits 4 $::env(SDF_OUTPUT)
puts "write_sdf: wrote $::env(SDF_OUTPUT)"
