# Clock domain crossings

# Sample to core domain
if {"clk_smp" in $mode_clocks && "clk_core" in $mode_clocks} {
    # Bound the paths between clk_smp and clk_core to one core period and cut their hold checks. They are only
    # the sample FIFO's Gray pointers, the idle level and the reset events, each into a synchronizer, and the
    # FIFO words, which are read behind the synchronized write pointer.
    set_max_delay $period(clk_core) -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
    set_max_delay $period(clk_core) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
    set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
}

# Register domain on scan_clk during capture
if {$mode eq "capture"} {
    # Bound the paths between scan_clk and clk_core to one core period and cut their hold checks. The cfg
    # registers hold their shifted values through the two fast pulses, and the tester gives the cfg pulse after them.
    set_max_delay $period(clk_core) -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
    set_max_delay $period(clk_core) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
}
