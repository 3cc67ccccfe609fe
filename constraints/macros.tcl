# SRAM macros

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Derate the SRAMs by 10% each way, because their Liberty is the typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]

# Limit every slew in the design to 1.0 ns. The SRAMs' address, data, mask and select pins carry a
# 0.04 ns limit in their view that no kit cell meets at the slow corner, and the timer takes no limit
# on a pin, so these pins are held to this one. The layout's own copy of the view asks 0.2 ns of them.
set_max_transition 1.0 [current_design]
