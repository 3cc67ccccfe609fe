# Extraction of a routed layout at one corner, by the kit's extraction rules for that corner
#
# STAGE_INPUT names the routed database, EXTRACT_RULES the rules file and STAGE_OUTPUT the SPEF to write.
# It serves the planted clock fault, whose copy of the project has no SPEF of the sign-off run.
source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(STAGE_INPUT)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(STAGE_OUTPUT)
if {![file exists $::env(STAGE_OUTPUT)] || [file size $::env(STAGE_OUTPUT)] == 0} {
    puts stderr "extract_spef: FAIL: no SPEF written to $::env(STAGE_OUTPUT)"
    exit 1
}
puts "extract_spef: wrote $::env(STAGE_OUTPUT) from [file tail $::env(STAGE_INPUT)] by [file tail $::env(EXTRACT_RULES)]"
