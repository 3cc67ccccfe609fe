# Positano-AVG at-speed capture mode

set mode capture
set mode_clocks {clk_core clk_smp scan_clk}
source constraints/clocks.tcl

# Hold the test controls for capture; the clock controllers then pass functional pulses
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

array set port_clock {adc clk_smp enc clk_core dram clk_core evt clk_core axi scan_clk}
array set reset_clock {rst_core_n clk_core rst_smp_n clk_smp rst_cfg_n scan_clk}
set scan_shifts 0
set scan_enable_free 0
source constraints/ports.tcl

source constraints/crossings.tcl
source constraints/macros.tcl
