# Hand-off view check

# Inputs: HANDOFF_DIR (the views), HANDOFF_CORNERS (the kit's corner names, slowest first) and HANDOFF_MODES
source flow/settings.tcl
source flow/settings_backend.tcl
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "check_handoff: FAIL: $message"
}

proc report {message} {
    puts "check_handoff: $message"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Capture what a command prints, and its error, as {error lines}
proc captured {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set printed [utl::teeStringEnd]
    return [list [expr {$failed ? $message : ""}] [split $printed \n]]
}

proc messages {lines kind} {
    lsearch -all -inline -regexp $lines "^\\\[$kind"
}

# Compare two sets of names, and name a few of the differences
proc same_names {what first_name first second_name second} {
    set only_first [lmap name $first { expr {$name in $second ? [continue] : $name} }]
    set only_second [lmap name $second { expr {$name in $first ? [continue] : $name} }]
    if {[llength $only_first] || [llength $only_second]} {
        fail "$what: [llength $only_first] only in $first_name ([lrange $only_first 0 4]), [llength $only_second] only in $second_name ([lrange $only_second 0 4])"
        return 0
    }
    return 1
}

foreach name {HANDOFF_DIR HANDOFF_CORNERS HANDOFF_MODES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
        exit 1
    }
}
set dir $::env(HANDOFF_DIR)
set handoff_corners $::env(HANDOFF_CORNERS)
set handoff_modes $::env(HANDOFF_MODES)

proc liberty_name {mode corner} {
    expr {$mode eq "func" ? "positano_avg_$corner" : "positano_avg_${mode}_$corner"}
}

# Find every view
set views [list positano_avg.gds positano_avg.lef positano_avg.v positano_avg.pg.v]
foreach mode $handoff_modes { lappend views positano_avg_$mode.sdc }
foreach corner $handoff_corners {
    lappend views positano_avg_$corner.spef
    foreach mode $handoff_modes { lappend views [liberty_name $mode $corner].lib }
}
foreach view $views {
    if {![file exists $dir/$view] || [file size $dir/$view] == 0} { fail "$dir/$view is missing or empty" }
}
if {$failures} { exit 1 }
report "[llength $views] views found in $dir"

# Check the layout's stream header
set file [open $dir/positano_avg.gds rb]
binary scan [read $file 4] H8 header
close $file
if {$header ne "00060002"} { fail "positano_avg.gds does not begin with a GDSII header record" }

# Read the abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
lassign [captured {read_lef $dir/positano_avg.lef}] error lines
if {$error ne "" || [llength [messages $lines ERROR]]} { fail "positano_avg.lef does not read: $error" }
set master [[ord::get_db] findMaster positano_avg]
if {$master eq "NULL"} {
    fail "positano_avg.lef has no macro positano_avg"
    exit 1
}
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [$mterm getName]
    } else {
        lappend lef_signals [$mterm getName]
        set lef_direction([$mterm getName]) [string tolower [$mterm getIoType]]
    }
}
set lef_signals [lsort $lef_signals]
set lef_supplies [lsort $lef_supplies]
set width [$master getWidth]
set height [$master getHeight]
report "positano_avg.lef: [format %.2f [expr {$width / 1000.0}]] x [format %.2f [expr {$height / 1000.0}]] um,\
    [llength $lef_signals] signal pins, supplies $lef_supplies"

# Check the blockages: met1 to met4 closed over the whole block, the strap layer open
set whole {}
set open_layer_blocked 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq $strap_layer_horizontal} { incr open_layer_blocked }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { lappend whole $layer }
}
if {$open_layer_blocked} { fail "positano_avg.lef blocks $strap_layer_horizontal, over which the chip may route between the straps" }
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $whole} { fail "positano_avg.lef leaves $layer open over the block" }
}

# Read the netlist on the kit's last corner
# Constraints that named another corner's library would then fail to read.
read_liberty $cell_libs/sky130_fd_sc_hd__[lindex $handoff_corners end].lib
read_liberty $sram_lib
lassign [captured {
    read_verilog $dir/positano_avg.v
    link_design positano_avg
}] error lines
if {$error ne "" || [llength [messages $lines ERROR]]} {
    fail "positano_avg.v does not link: $error"
    exit 1
}
set block [ord::get_db_block]
set netlist_ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[same_names "signal pins" positano_avg.lef $lef_signals positano_avg.v $netlist_ports]} {
    set turned [lmap bterm [$block getBTerms] {
        expr {[string tolower [$bterm getIoType]] eq $lef_direction([$bterm getName]) ? [continue] : [$bterm getName]}
    }]
    if {[llength $turned]} { fail "[llength $turned] ports differ in direction between positano_avg.v and positano_avg.lef ([lrange $turned 0 4])" }
}

# Find the ports that no register serves: constant outputs and unread inputs
# Port buffers stand between a port and its logic, so both are traced through cells of one input.
proc signal_terms {inst io_type} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type ? $iterm : [continue]}
    }
}

proc constant_net {net depth} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] == 0} { return 1 }
    if {[llength $drivers] > 1 || $depth == 0} { return 0 }
    set inputs [signal_terms [[lindex $drivers 0] getInst] INPUT]
    if {[llength $inputs] == 0} { return 1 }
    if {[llength $inputs] > 1 || [[lindex $inputs 0] getNet] eq "NULL"} { return 0 }
    constant_net [[lindex $inputs 0] getNet] [expr {$depth - 1}]
}

proc unread_net {net depth} {
    if {[llength [$net getBTerms]] > 1} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set outputs [signal_terms $inst OUTPUT]
        if {$depth == 0 || [llength [signal_terms $inst INPUT]] != 1 || [llength $outputs] != 1} { return 0 }
        set next [[lindex $outputs 0] getNet]
        if {$next ne "NULL" && ![unread_net $next [expr {$depth - 1}]]} { return 0 }
    }
    return 1
}

set constant {}
set unread {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        if {[constant_net $net 4]} { lappend constant [$bterm getName] }
    } elseif {[unread_net $net 4]} {
        lappend unread [$bterm getName]
    }
}
report "positano_avg.v: [llength $netlist_ports] ports, [llength $constant] constant outputs, [llength $unread] unread inputs"

# Compare the netlist with supplies
set text [read_text $dir/positano_avg.pg.v]
if {![regexp {module positano_avg\s*\(([^)]*)\);} $text -> header]} {
    fail "positano_avg.pg.v has no module positano_avg"
} else {
    set pg_ports [lsort [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header]]
    set bus_ports [lsort -unique [lmap name $netlist_ports { regsub {\[\d+\]$} $name {} }]]
    same_names "ports with supplies" positano_avg.pg.v $pg_ports "positano_avg.v and the supply pins of positano_avg.lef" \
        [lsort [concat $bus_ports $lef_supplies]]
}

# Read each mode's constraints alone on the netlist, and take each port's clock from them
foreach mode $handoff_modes {
    set sdc $dir/positano_avg_$mode.sdc
    set_mode $mode
    lassign [captured {read_sdc $sdc}] error lines
    set problems [concat [messages $lines WARNING] [messages $lines ERROR]]
    if {$error ne "" || [llength $problems]} {
        fail "positano_avg_$mode.sdc: [llength $problems] warnings or errors on reading $error [lrange $problems 0 2]"
    }
    set clocks($mode) [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set commands [split [string map [list "\\\n" " "] [read_text $sdc]] \n]
    set created [llength [lsearch -all $commands create_clock*]]
    if {$created != [llength $clocks($mode)]} { fail "positano_avg_$mode.sdc creates $created clocks, and [llength $clocks($mode)] stand" }
    foreach direction {input output} {
        set port_clock($mode,$direction) {}
        foreach command [lsearch -all -inline $commands "set_${direction}_delay *"] {
            if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]} continue
            foreach {- port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $command] {
                dict set port_clock($mode,$direction) $port $clock
            }
        }
    }
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [join $commands \n]]]
    report "positano_avg_$mode.sdc: clocks $clocks($mode), [dict size $port_clock($mode,input)] inputs and\
        [dict size $port_clock($mode,output)] outputs on a clock, [llength $references] reference pins"
}

# Read each parasitics file on the netlist
foreach corner $handoff_corners {
    lassign [captured {read_spef $dir/positano_avg_$corner.spef}] error lines
    set problems [concat [messages $lines WARNING] [messages $lines ERROR]]
    if {$error ne "" || [llength $problems]} {
        fail "positano_avg_$corner.spef: [llength $problems] warnings or errors on reading $error [lrange $problems 0 2]"
    } else {
        report "positano_avg_$corner.spef: read on positano_avg.v"
    }
}

# Read each timing view
foreach corner $handoff_corners {
    foreach mode $handoff_modes {
        set library [liberty_name $mode $corner]
        set path $dir/$library.lib
        lassign [captured {read_liberty $path}] error lines
        if {$error ne "" || [llength [messages $lines ERROR]]} {
            fail "$library.lib does not read: $error [lrange [messages $lines ERROR] 0 2]"
            continue
        }
        set cell [get_lib_cells -quiet $library/positano_avg]
        if {[llength $cell] != 1} {
            fail "$library.lib has no cell positano_avg in a library $library"
            continue
        }

        # Compare the pins
        set liberty_signals {}
        set turned {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_name $pin]
            lappend liberty_signals $name
            if {[info exists lef_direction($name)] && [get_property $pin direction] ne $lef_direction($name)} { lappend turned $name }
        }
        set liberty_supplies {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} { lappend liberty_supplies [$port name] }
        }
        $ports finish
        set liberty_signals [lsort -unique $liberty_signals]
        same_names "$library.lib signal pins" $library.lib $liberty_signals positano_avg.lef $lef_signals
        same_names "$library.lib supply pins" $library.lib [lsort $liberty_supplies] positano_avg.lef $lef_supplies
        if {[llength $turned]} { fail "$library.lib: [llength $turned] pins differ in direction from positano_avg.lef ([lrange $turned 0 4])" }

        # Collect the arcs as {pin {related_pin role ...}}
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            dict lappend arcs [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
        }
        set missing {}
        set counted 0
        foreach {direction roles} {input {setup hold} output {{Reg Clk to Q}}} {
            dict for {port clock} $port_clock($mode,$direction) {
                if {$port in $constant || $port in $unread} continue
                incr counted
                set have [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
                foreach role $roles {
                    if {[list $clock $role] ni $have} { lappend missing "$port $role from $clock" }
                }
            }
        }
        foreach clock $clocks($mode) {
            set have [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
            foreach role {{min clock tree path} {max clock tree path}} {
                if {[list $clock $role] ni $have} { lappend missing "$clock $role" }
            }
        }
        if {[llength $missing]} {
            fail "$library.lib lacks [llength $missing] arcs ([lrange $missing 0 3])"
        }

        # Report the clock tree delays at the smallest input slew
        set text [read_text $path]
        set trees {}
        foreach clock $clocks($mode) {
            set tree {}
            foreach bound {min max} {
                set pin_pattern [string map [list CLOCK $clock] {\n    pin\("CLOCK"\) \{\n(.*?)\n    \}\n}]
                set value_pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)}]
                if {[regexp $pin_pattern $text -> body] && [regexp $value_pattern $body -> value]} {
                    lappend tree [format %.2f $value]
                    set tree_delay($mode,$clock,$bound,$corner) $value
                }
            }
            lappend trees "$clock [join $tree { to }] ns"
        }
        report "$library.lib: [llength $liberty_signals] pins, arcs of $counted clocked ports\
            [expr {[llength $missing] ? "incomplete" : "complete"}], clock tree [join $trees {, }]"
    }
}

# Check that each corner's view has its own delays
# A view written with several corners loaded takes the slow clock tree delays, which hides hold misses.
foreach mode $handoff_modes {
    foreach clock $clocks($mode) {
        set previous ""
        foreach corner $handoff_corners {
            if {![info exists tree_delay($mode,$clock,max,$corner)]} continue
            set delay $tree_delay($mode,$clock,max,$corner)
            if {$previous ne "" && $delay >= $previous} {
                fail "[liberty_name $mode $corner].lib: $clock tree delay $delay ns is not below the previous corner's $previous ns"
            }
            set previous $delay
        }
    }
}

if {$failures} {
    puts "check_handoff: FAIL, $failures problems"
    exit 1
}
puts "check_handoff: PASS, [llength $views] views"
