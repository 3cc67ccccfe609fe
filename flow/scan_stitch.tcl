# Scan chain stitching of positano_avg

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops, each with its domain: functional clock and edge
# Timing-driven placement may have buffered scan_en, so a scan flop is known by its SCD pin.
set domains {}
foreach clock {clk_core clk_smp clk_cfg} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock [get_clocks $clock] -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm SCD] eq "NULL"} continue
            if {[info exists domain($inst)]} {
                puts stderr "scan_stitch: [$inst getName] is clocked in two domains, $domain($inst) and $clock $edge"
                exit 1
            }
            set domain($inst) "$clock $edge"
            dict lappend domains "$clock $edge" $inst
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![info exists domain($inst)]} {
        puts stderr "scan_stitch: [$inst getName] has no functional clock"
        exit 1
    }
}

# Find the cells behind a net, looking through the buffers and inverter pairs that placement may have put in
proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]]
}
proc readers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[readers [$out getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc driver {net} {
    set term [$net getFirstDriverTerm]
    while {$term ne "NULL" && [$term getTypeName] eq "dbITerm" && [is_buffer [$term getInst]]} {
        set input [[$term getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set term [[$input getNet] getFirstDriverTerm]
    }
    return $term
}

# Find the single reader of a flop's output, if that is the data pin of a scan flop
proc only_reader {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set readers [readers $net]
    if {[llength $readers] != 1 || [[[lindex $readers 0] getMTerm] getName] ne "D"} { return "" }
    set next [[lindex $readers 0] getInst]
    return [expr {[info exists ::domain($next)] ? $next : ""}]
}

# Tell whether the data pin comes from another domain, a port or a constant
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    set source [driver $net]
    if {$source eq "NULL" || [$source getTypeName] ne "dbITerm"} { return 1 }
    set source [$source getInst]
    if {[string match *conb* [[$source getMaster] getName]]} { return 1 }
    if {[info exists ::domain($source)]} { return [expr {$::domain($source) ne $::domain($inst)}] }
    return [expr {[[$source getMaster] isSequential] && ![[$source getMaster] isBlock]}]
}

# Keep synchronizer stages together, so that no stage but the last feeds another scan input
set leader_of {}
foreach inst [array names domain] {
    if {![first_stage $inst] || [only_reader $inst] eq ""} continue
    set group [list $inst]
    while {[llength $group] < 4 && [set next [only_reader [lindex $group end]]] ne "" && $domain($next) eq $domain($inst)} {
        lappend group $next
    }
    foreach member [lrange $group 1 end] { dict set leader_of $member $inst }
    set members($inst) $group
}
puts "scan_stitch: [array size members] synchronizer chains kept in stage order"

# Share the chains out over the domains by their flop counts
set total [array size domain]
set allotted 0
foreach key [dict keys $domains] {
    set count [llength [dict get $domains $key]]
    set chains($key) [expr {max(1, int(ceil($count / double($scan_chain_limit))))}]
    incr allotted $chains($key)
}
foreach key [lsort [dict keys $domains]] {
    puts "scan_stitch: [llength [dict get $domains $key]] scan flops on $key need at least $chains($key) chains"
}
if {$allotted > $scan_chain_count} {
    puts stderr "scan_stitch: $allotted chains are needed for $total flops at $scan_chain_limit a chain, over $scan_chain_count"
    exit 1
}
while {$allotted < $scan_chain_count} {
    set longest ""
    foreach key [dict keys $domains] {
        set length [expr {[llength [dict get $domains $key]] / double($chains($key))}]
        if {$longest eq "" || $length > $best} { set longest $key; set best $length }
    }
    incr chains($longest)
    incr allotted
}

# Order units of a domain by location: vertical strips, each walked in rows that turn at its ends
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set row_band 30.0
set chain_list {}
foreach key [lsort [dict keys $domains]] {
    set units {}
    foreach inst [dict get $domains $key] {
        if {[dict exists $leader_of $inst]} continue
        lappend units [list {*}[location $inst] $inst]
    }
    set units [lsort -real -index 0 $units]
    set flops [llength [dict get $domains $key]]
    set per_chain [expr {int(ceil($flops / double($chains($key))))}]
    set strip {}
    set strip_flops 0
    set strips {}
    foreach unit $units {
        set inst [lindex $unit 2]
        set size [expr {[info exists members($inst)] ? [llength $members($inst)] : 1}]
        if {$strip_flops + $size > $per_chain && [llength $strips] < $chains($key) - 1} {
            lappend strips $strip
            set strip {}
            set strip_flops 0
        }
        lappend strip $unit
        incr strip_flops $size
    }
    lappend strips $strip
    foreach strip $strips {
        set rows {}
        foreach unit $strip { dict lappend rows [expr {int([lindex $unit 1] / $row_band)}] $unit }
        set order {}
        set turn 0
        foreach band [lsort -integer [dict keys $rows]] {
            set row [lsort -real -index 0 [dict get $rows $band]]
            if {$turn} { set row [lreverse $row] }
            set turn [expr {!$turn}]
            foreach unit $row {
                set inst [lindex $unit 2]
                if {[info exists members($inst)]} {
                    lappend order {*}$members($inst)
                } else {
                    lappend order $inst
                }
            }
        }
        lappend chain_list [list $key $order]
    }
}

# Find or make the net of a pin
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}
proc port_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$port getName]]
        $port connect $net
    }
    return $net
}

# Remove a net that nothing reads, with its driver and what only that driver read
proc drop_unread {net} {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} return
    set driver [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} return
        lappend inputs [$iterm getNet]
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { drop_unread $input }
}

# Stitch each chain from its scan_in to its scan_out port
set record [open [file rootname $::env(STAGE_OUTPUT)]_chains.txt w]
set index 0
foreach chain $chain_list {
    lassign $chain key order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [port_net $scan_in]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q]]
    }

    # Replace the RTL's tie on the chain output
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        drop_unread $tied
    }
    $scan_out connect $previous
    puts $record "chain $index [lindex $key 0] [lindex $key 1] [llength $order] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $order { puts $record "  [$inst getName]" }
    puts [format "scan_stitch: chain %2d on %-8s %-4s %5d flops" $index [lindex $key 0] [lindex $key 1] [llength $order]]
    incr index
}
close $record
global_connect
write_db $::env(STAGE_OUTPUT)
