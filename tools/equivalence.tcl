# Equivalence of a netlist with the RTL

# Usage: tclsh tools/equivalence.tcl NETLIST SYNTHESIZED WORK THREADS
# NETLIST is a netlist (.v) or a placed layout (.def), SYNTHESIZED the synthesis netlist that it was built
# from, with the stage folder of synthesis beside it. The synthesis netlist is proved equal to the RTL,
# with the stages as hints, and the layout's netlist equal to the synthesis netlist register by register.
# The clock tree stage copies leaf clock gates for clusters of their registers. The first proof can't pair
# those copies with the reference, and the second allows them.
lassign $argv netlist synthesized work check_threads
if {$check_threads eq ""} {
    puts stderr "usage: tclsh tools/equivalence.tcl NETLIST SYNTHESIZED WORK THREADS"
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

# Copy a netlist without the scan outputs: out of the port list, and declared as wires
proc copy_without_scan_outputs {from to} {
    set source [open $from]
    set text [read $source]
    close $source
    set header_end [string first ");" $text]
    set header [string range $text 0 $header_end]
    set body [string range $text [expr {$header_end + 1}] end]
    foreach port $::scan_outputs {
        set before [string length $header]
        regsub "\[(,\]\\s*$port\\s*\\)" $header ")" header
        regsub "(\[(,\])\\s*$port\\s*," $header "\\1" header
        if {[string length $header] == $before} { fail "$port is not a port of $from" }
        if {![regsub -line "^(\\s*)output(\\s+(\\\[\\d+:\\d+\\\]\\s*)?$port\\s*;)" $body "\\1wire\\2" body]} {
            fail "$port is not declared as an output in $from"
        }
    }
    set copy [open $to w]
    puts -nonewline $copy $header$body
    close $copy
}

# Write the lines that both jobs share
proc write_common {job libraries} {
    puts $job "verilog_design1_top: $::top"
    puts $job "verilog_design2_top: $::top"
    puts $job "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
    puts $job "clock: \[[join $::clocks {, }]\]"
    puts $job "control_rule: off"
    puts $job "constants: {$::scan_enable: 0}"
    puts $job "threads: $::check_threads"
    puts $job "budget_wall_s: $::budget_seconds"
    puts $job "report_json: report.json"
    puts $job "log_file: eqcheck.log"
}

# Run one job in its folder; only a proof passes
proc prove {step folder} {
    set start [clock seconds]
    set status [run "proving $step" $folder/eqcheck.out sh -c "cd $folder && exec eqcheck --config job.yaml"]
    set verdict "no verdict"
    set output [open $folder/eqcheck.out]
    foreach line [split [read $output] "\n"] {
        regexp {Verdict: (.*)$} $line -> verdict
    }
    close $output
    puts "equivalence: $step: $verdict"
    puts "equivalence: $step: exit $status after [expr {[clock seconds] - $start}] s, report in $folder/report.json"
    return $status
}

# Work in the real folder, since the checker refuses paths through symbolic links
file mkdir $work
set work [exec realpath $work]
set stages [file dirname $synthesized]/stages
foreach path [list $netlist $synthesized $stages] {
    if {![file exists $path]} { fail "$path is missing" }
}
set rtl_work $work/rtl
set layout_work $work/layout
foreach folder [list $rtl_work $layout_work] {
    file delete -force $folder
    file mkdir $folder/in
}

# Copy the libraries beside the designs
set libraries {}
foreach lib $slow_libs {
    foreach folder [list $rtl_work $layout_work] {
        file copy -force [exec realpath $lib] $folder/in/[file tail $lib]
    }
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

# Copy both netlists for the layout proof
copy_without_scan_outputs $synthesized $layout_work/in/synthesized.v
copy_without_scan_outputs $full_netlist $layout_work/in/netlist.v

# Give the prefetch's staging registers their element names again, by which eqcheck finds their partners in the reference
copy_without_scan_outputs $synthesized $rtl_work/in/netlist.v
set source [open $rtl_work/in/netlist.v]
set text [read $source]
close $source
source tools/prefetch_names.tcl
set element_names {}
set renamed 0
foreach {element check} $prefetch_renames {
    lappend element_names $check $element
    if {[string first "\\$check\$_" $text] >= 0} { incr renamed }
}
set staging_registers [expr {[llength $prefetch_renames] / 2}]
if {$renamed == $staging_registers} {
    set text [string map $element_names $text]
    puts "equivalence: $staging_registers prefetch staging registers named by element again"
} elseif {[string first {\u_prefetch.stage_group[0][0][0]$_} $text] < 0} {
    fail "$synthesized holds $renamed of the $staging_registers prefetch staging registers under the rtl check's names"
}
set copy [open $rtl_work/in/netlist.v w]
puts -nonewline $copy $text
close $copy

# Write the reference from the RTL without the scan outputs
set remove {}
foreach port $scan_outputs { lappend remove --remove-port $port }
set status [run "writing the reference" $rtl_work/reference.log gatesyn ref --top $top --threads $check_threads \
    {*}[concat {*}[lmap lib $libraries {list --lib $rtl_work/$lib}]] {*}$remove \
    --findings $rtl_work/in/reference_findings.txt -o $rtl_work/in/reference.v {*}$files]
if {$status} { fail "the reference was not written, see $rtl_work/reference.log" }

# Show the findings that leave the RTL open, which the job lets take any value
set open_values 0
set findings [open $rtl_work/in/reference_findings.txt]
foreach line [split [read $findings] "\n"] {
    if {[regexp {^(x|z|undriven|full_case|parallel_case) } $line]} {
        puts "equivalence: open in the RTL: $line"
        incr open_values
    }
}
close $findings

# Copy the stages of synthesis, which guide the search
file copy [exec realpath $stages] $rtl_work/in/stages

# Write the job of the synthesis netlist against the RTL
set job [open $rtl_work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
write_common $job $libraries
puts $job "mode: replace"
puts $job "golden_x: [expr {$open_values ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "hints: \['in/stages'\]"
close $job

# Write the job of the layout's netlist against the synthesis netlist
# Each register keeps its name through the layout, so the registers are paired one to one, and a register
# may take a copy of the clock gate that its partner takes.
set job [open $layout_work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/synthesized.v'\]"
puts $job "  - \['in/netlist.v'\]"
write_common $job $libraries
puts $job "registers: paired"
puts $job "cloned_gates: allow"
close $job

# Run both proofs
set rtl_status [prove "synthesis netlist against the RTL" $rtl_work]
set layout_status [prove "layout netlist against the synthesis netlist" $layout_work]
if {$rtl_status} { exit $rtl_status }
exit $layout_status
