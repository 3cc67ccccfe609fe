# Positano-AVG scan shift mode

set mode shift
set mode_clocks {scan_clk clk_core clk_smp}
source constraints/clocks.tcl

# Hold the test controls for shift; the clock muxes then pass scan_clk to every domain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Time every port on scan_clk, on which the tester drives and samples them in shift
array set port_clock {adc scan_clk enc scan_clk dram scan_clk evt scan_clk axi scan_clk}

array set reset_clock {rst_core_n scan_clk rst_smp_n scan_clk rst_cfg_n scan_clk}
set scan_shifts 1
set scan_enable_free 0
source constraints/ports.tcl

source constraints/crossings.tcl
source constraints/macros.tcl
