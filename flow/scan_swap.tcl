# Scan flop swap of positano_avg

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Swap each flip-flop for its scan twin, keeping its name and nets
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    set twin "NULL"
    if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix rest]} {
        set twin [$db findMaster ${prefix}s$rest]
    }
    if {$excluded || $twin eq "NULL"} {
        lappend kept "$name ([$master getName])"
        continue
    }
    set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped for scan flops, [llength $kept] sequential cells kept"
foreach line $kept { puts "scan_swap:   kept $line" }
write_db $::env(STAGE_OUTPUT)
