# Equivalence of a netlist with the RTL

# Usage: tclsh tools/equivalence.tcl NETLIST STAGES WORK THREADS
# NETLIST is a netlist (.v) or a placed layout (.def); STAGES is the synthesis stage folder of that netlist.
lassign $argv netlist stages work check_threads
if {$check_threads eq ""} {
    puts stderr "usage: tclsh tools/equivalence.tcl NETLIST STAGES WORK THREADS"
    exit 5
}
package require json

# Take the libraries from the layout settings, which also set a thread count of their own
source flow/settings.tcl

# Take the top, its RTL files and every clock from the design description
set source [open design.json]
set design [json::json2dict [read $source]]
close $source
set top [dict get $design top]
set files [dict get $design files]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]

set scan_outputs {scan_out}
set scan_enable scan_en
set budget_seconds 1800

proc run {step log args} {
    puts "equivalence: $step, log in [file tail $log]"
    set status [catch {exec {*}$args >& $log} message options]
    if {!$status} { return 0 }
    set code [lindex [dict get $options -errorcode] 0]
    if {$code eq "CHILDSTATUS"} { return [lindex [dict get $options -errorcode] 2] }
    puts stderr "equivalence: $message"
    return 5
}
proc fail {message} {
    puts stderr "equivalence: $message"
    exit 5
}

# Work in the real folder, since the checker refuses paths through symbolic links
file mkdir $work
set work [exec realpath $work]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs
foreach path [list $netlist $stages] {
    if {![file exists $path]} { fail "$path is missing" }
}

# Copy the libraries beside the designs
set libraries {}
foreach lib $slow_libs {
    file copy -force [exec realpath $lib] $inputs/[file tail $lib]
    lappend libraries in/[file tail $lib]
}

# Write the netlist of a placed layout
set full_netlist $work/[file rootname [file tail $netlist]].v
if {[file extension $netlist] eq ".def"} {
    set status [run "writing the placed netlist" $work/placed_netlist.log env STAGE_INPUT=[exec realpath $netlist] STAGE_OUTPUT=$full_netlist \
        laypnr -exit -no_splash -threads $check_threads scripts/placed_netlist.tcl]
    if {$status || ![file exists $full_netlist]} { fail "no netlist was written from $netlist" }
} else {
    file copy -force [exec realpath $netlist] $full_netlist
}

# Copy the netlist without the scan outputs: out of the port list, and declared as wires
set source [open $full_netlist]
set text [read $source]
close $source
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $scan_outputs {
    set before [string length $header]
    regsub "\[(,\]\\s*$port\\s*\\)" $header ")" header
    regsub "(\[(,\])\\s*$port\\s*," $header "\\1" header
    if {[string length $header] == $before} { fail "$port is not a port of $full_netlist" }
    if {![regsub -line "^(\\s*)output(\\s+(\\\[\\d+:\\d+\\\]\\s*)?$port\\s*;)" $body "\\1wire\\2" body]} {
        fail "$port is not declared as an output in $full_netlist"
    }
}

# Give the prefetch's staging registers their element names again, by which eqcheck finds their partners in the reference
source tools/prefetch_names.tcl
set element_names {}
set renamed 0
foreach {element check} $prefetch_renames {
    lappend element_names $check $element
    if {[string first "\\$check\$_" $body] >= 0} { incr renamed }
}
set staging_registers [expr {[llength $prefetch_renames] / 2}]
if {$renamed == $staging_registers} {
    set body [string map $element_names $body]
    puts "equivalence: $staging_registers prefetch staging registers named by element again"
} elseif {[string first {\u_prefetch.stage_group[0][0][0]$_} $body] < 0} {
    fail "$full_netlist holds $renamed of the $staging_registers prefetch staging registers under the rtl check's names"
}
set copy [open $inputs/netlist.v w]
puts -nonewline $copy $header$body
close $copy

# Write the reference from the RTL without the scan outputs
set remove {}
foreach port $scan_outputs { lappend remove --remove-port $port }
set status [run "writing the reference" $work/reference.log gatesyn ref --top $top --threads $check_threads \
    {*}[concat {*}[lmap lib $libraries {list --lib $work/$lib}]] {*}$remove \
    --findings $inputs/reference_findings.txt -o $inputs/reference.v {*}$files]
if {$status} { fail "the reference was not written, see $work/reference.log" }

# Show the findings that leave the RTL open, which the job lets take any value
set open_values 0
set findings [open $inputs/reference_findings.txt]
foreach line [split [read $findings] "\n"] {
    if {[regexp {^(x|z|undriven|full_case|parallel_case) } $line]} {
        puts "equivalence: open in the RTL: $line"
        incr open_values
    }
}
close $findings

# Copy the stages of synthesis, which guide the search
file copy [exec realpath $stages] $inputs/stages

# Write the job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$open_values ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {$scan_enable: 0}"
puts $job "hints: \['in/stages'\]"
# The clock tree stage copies each leaf gate for each cluster of its registers, so a register of the netlist
# may take a copy of the gate that its partner in the reference takes
puts $job "cloned_gates: allow"
puts $job "clock_gates: as_enables"
# Start both designs from the resets of the three domains, all asserted (active low)
puts $job "reset: {rst_core_n: 0, rst_cfg_n: 0, rst_smp_n: 0}"
puts $job "reset_cycles: 4"
puts $job "threads: $check_threads"
puts $job "budget_wall_s: $budget_seconds"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the check; only a proof passes
cd $work
set start [clock seconds]
set status [run "proving" $work/eqcheck.out eqcheck --config job.yaml]
set output [open $work/eqcheck.out]
foreach line [split [read $output] "\n"] {
    if {[regexp {Verdict: (.*)$} $line -> verdict]} { puts "equivalence: $verdict" }
}
close $output
puts "equivalence: exit $status after [expr {[clock seconds] - $start}] s, report in $work/report.json"
exit $status
