# Finishing of positano_avg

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
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set output [file rootname $::env(STAGE_OUTPUT)]

# Fill the gaps in the rows
# Plain fill cells only: decap cells carry local interconnect and could break spacing to the routed wires.
filler_placement $fill_masters
check_placement

# Tie every supply pin, fill and taps included, to its net
global_connect

# Write the database, the DEF and the netlist; the netlist leaves the fill cells out
write_db $::env(STAGE_OUTPUT)
write_def $output.def
write_verilog -remove_cells $fill_masters $output.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $output.pg.v

# Report the final design
report_design_area
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner $corners {
    puts "finish: corner $corner setup WNS [format %.3f [sta::worst_slack -max -scene $corner]] hold WNS [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_tns
report_wns
