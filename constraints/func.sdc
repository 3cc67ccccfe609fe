# Positano-AVG functional mode

set mode func
set mode_clocks {clk_core clk_smp clk_cfg}
source constraints/clocks.tcl

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

array set port_clock {adc clk_smp enc clk_core dram clk_core evt clk_core axi clk_cfg}
array set reset_clock {rst_core_n clk_core rst_smp_n clk_smp rst_cfg_n clk_cfg}
set scan_shifts 0
set scan_enable_free 0
source constraints/ports.tcl

source constraints/crossings.tcl
source constraints/macros.tcl
