# Clocks and derates

set period(clk_core) 9.4117
set period(clk_smp) 10.0
set period(clk_cfg) 18.8234
set period(scan_clk) 40.0

set setup_uncertainty(clk_core) 0.2824
set setup_uncertainty(clk_smp) 0.30
set setup_uncertainty(clk_cfg) 0.5647
set setup_uncertainty(scan_clk) 1.2
set hold_uncertainty 0.05

# Create the clocks of this mode
# clk_cfg is exactly twice clk_core with rising edges at 0, so cfg and core paths are timed as synchronous.
foreach clock $mode_clocks {
    create_clock -name $clock -period $period($clock) -waveform [list 0 [expr {$period($clock) / 2.0}]] [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
