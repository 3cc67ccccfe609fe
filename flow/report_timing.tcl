# Timing report of a placed stage

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc constraints/$::env(TIMING_MODE).sdc
source $platform/setRC.tcl
set_extraction_rules_file $slow_rc_rules
estimate_parasitics -placement

set report [open $::env(STAGE_OUTPUT) w]
puts $report "mode $::env(TIMING_MODE), corner ss_100C_1v60, placement parasitics by [file tail $slow_rc_rules], ideal clocks"
puts $report "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
