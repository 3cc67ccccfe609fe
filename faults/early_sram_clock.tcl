# Deliberate test fault: early SRAM read clock
# Plants a deliberate test fault in a layout database: the read-port clock of one buffer macro is taken
# from the output of its root clock gate, ahead of the whole leaf tree, so the macro's read data changes
# about 2 ns before its capture register samples it at the slow corner.

set database $::env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]
set macro [$block findInst u_rev_buffer.u_slot1_even_0.u_macro]
set gate [$block findInst u_cg_rev_buffer.u_cell]
if {$macro eq "NULL" || $gate eq "NULL"} {
    puts stderr "fault: macro or root gate not found"
    exit 1
}

# Move the read clock pin onto the root gate's output net
set pin [$macro findITerm clk1]
set leaf [$pin getNet]
set root [[$gate findITerm GCLK] getNet]
$pin disconnect
$pin connect $root
puts "fault: [$macro getName]/clk1 moved from [$leaf getName] to [$root getName]"
write_db $database
