# Ports by interface

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Budgets outside the block in ns, input and output, counted from the mean clock arrival
set budget(adc) {4.5 -}
set budget(enc) {4.2 -}
set budget(dram) {5.1 5.1}
set budget(evt) {4.2 4.2}
set budget(axi) {7.5 7.5}

# The tester drives and samples on scan_clk with a quarter of its period outside the block
set test_budget [expr {0.25 * $period(scan_clk)}]

# Forget the references of an earlier read in this session, since the clock tree moves them
array unset ::outside_of

proc outside {clock} {
    global outside_of
    if {![info exists outside_of($clock)]} {
        set outside_of($clock) [at_mean_arrival $clock]
    }
    return $outside_of($clock)
}

# Functional interfaces
foreach interface {adc enc dram evt axi} {
    set inputs [get_ports -quiet ${interface}_* -filter "direction == input"]
    set outputs [get_ports -quiet ${interface}_* -filter "direction == output"]
    set clock $port_clock($interface)
    lassign $budget($interface) input_budget output_budget
    if {$clock eq "scan_clk"} {
        set input_budget $test_budget
        set output_budget $test_budget
    }
    if {[llength $inputs]} {
        set_input_delay {*}[outside $clock] -max $input_budget $inputs
        set_input_delay {*}[outside $clock] -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}[outside $clock] -max $output_budget $outputs
        set_output_delay {*}[outside $clock] -min 0 $outputs
    }
}

# Scan chain ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {$scan_shifts} {
    set_input_delay {*}[outside scan_clk] -max $test_budget $scan_inputs
    set_input_delay {*}[outside scan_clk] -min 0 $scan_inputs
    set_output_delay {*}[outside scan_clk] -max $test_budget $scan_outputs
    set_output_delay {*}[outside scan_clk] -min 0 $scan_outputs
} else {
    # Bound the chain ports to the test budget while scan_en is held low. The chains then carry no data,
    # so only the wires between the ports and the chain ends count.
    set_max_delay $test_budget -from $scan_inputs
    set_max_delay $test_budget -to $scan_outputs
}
if {$scan_enable_free} {
    set_input_delay {*}[outside scan_clk] -max $test_budget [get_ports scan_en]
    set_input_delay {*}[outside scan_clk] -min 0 [get_ports scan_en]
}

# Reset inputs
# Bound each reset to one period of its domain's clock in this mode and cut its hold check. Assertion is
# asynchronous, and release is retimed by the domain's reset synchronizer, or held by the tester in test mode.
foreach {reset clock} [array get reset_clock] {
    set_max_delay $period($clock) -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}
