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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Place once with floating pins, then put the pins where the cells want them
global_placement -skip_io -density $place_density -random_seed $place_seed
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Place for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $::env(STAGE_OUTPUT)
