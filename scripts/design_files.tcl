#!/usr/bin/env tclsh
# RTL file list

# Usage: tclsh scripts/design_files.tcl design.json, which prints the RTL files one a line
package require json
set source [open [lindex $argv 0]]
set design [json::json2dict [read $source]]
close $source
puts [join [dict get $design files] "\n"]
