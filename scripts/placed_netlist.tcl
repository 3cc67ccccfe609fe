# Placed netlist of positano_avg

# Usage: STAGE_INPUT=placed.def STAGE_OUTPUT=placed.v, run by the router
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(STAGE_INPUT)

# Write the logical netlist without supply pins
write_verilog $::env(STAGE_OUTPUT)
puts "placed_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(STAGE_OUTPUT)"
