# Synthesis of positano_avg

# Usage: gatesyn tools/synth.tcl FILE_LIST SRAM_LIB NETLIST REPORTS
lassign $argv file_list sram_lib netlist reports
set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
file mkdir $reports

# Take the thread count from SYNTH_THREADS where a run has to share the machine
if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
} else {
    set_thread_count 8
}

# Read the slow corner, with the SRAM's typical view last
read_liberty $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# Bar probe, low-power and scan cells; scan flops are put in after the floorplan
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# Keep every register of the RTL, in its own polarity, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set source [open $file_list]
set files [split [string trim [read $source]] "\n"]
close $source
read_rtl -top positano_avg {*}$files
link_design

# Keep the clock gates that the RTL instantiates, enabled ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"]

read_sdc -read_dir constraints -read_dir /opt/signoff constraints/flow.sdc

# Write the inner stages for the equivalence check, which leave the netlist unchanged
synthesize -stages $reports/stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
