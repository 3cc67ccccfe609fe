include = "signoff/positano_avg.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The build folder of the layout; another can be judged with -D build=NAME
[vars]
build = "flow"

[files]
synth = "build/$build/synth/positano_avg.v"
def = "build/$build/finish/final.def"
gds = "build/$build/gds/positano_avg.gds"

# Release 1.2's outline and pins, so that the block stays pin-compatible with it
# The start view holds the die, the rows and the pins of release 1.2's routed layout alone (scripts/frozen_start.py).
[frozen]
start = "signoff/release_1.2_start.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Release 1.1 goal: full-load power by the sign-off power step at tt with the workload's activity
# The SRAMs' share is their typical view and the 6 mW a macro assumed, so the cut falls on the standard cells.
[[goal]]
figure = "power_mw"
max = 280

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# The controllers' functional clocks keep running in shift, where they time the scan_en synchronizers
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 9.4117
uncertainty_ns = [0.05, 0.2824]

[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# The tester drives and samples every port on scan_clk in shift, and the AXI ports in capture
[[timing.port]]
name = ["adc_*", "enc_*", "dram_*", "evt_*", "axi_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["axi_*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/din0*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the SRAM view limits these inputs to 0.04 ns, which no kit cell meets at the slow corner; the SDC holds them to its design limit"

[[allow]]
what = "constant_output"
names = ["dram_rd_req_addr[0]", "dram_rd_req_addr[1]", "dram_rd_req_addr[2]", "dram_rd_req_addr[3]", "dram_rd_req_addr[4]", "dram_rd_req_addr[5]",
    "dram_wr_req_addr[0]", "dram_wr_req_addr[1]", "dram_wr_req_addr[2]", "dram_wr_req_addr[3]", "dram_wr_req_addr[4]", "dram_wr_req_addr[5]", "dram_wr_req_addr[6]"]
reason = "DRAM requests are aligned: a read request is a 64-byte group and a write request a 128-byte burst, so the address bits below stay zero"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses; the byte offset within a word is not decoded"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.write_gray*", "u_smp_fifo.read_gray*"]
reason = "Gray-coded pointers of the sample FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.entry*"]
reason = "sample FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.write_ready*", "u_smp_fifo.read_ready*"]
reason = "reset events: each side of the sample FIFO tells the other that it is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_ctrl.smp_gate_open*"]
reason = "idle level that closes the sample FIFO's root clock gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_core.done*"]
reason = "the core controller's end of capture starts the sample controller's pulses"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "each domain reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester moves the resets with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["u_cfg_regs.*"]
modes = ["capture"]
reason = "the cfg registers hold their shifted values through the two fast pulses, and the tester gives the cfg pulse after them"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_cfg_regs.*"]
modes = ["capture"]
reason = "the cfg registers take core values only at the cfg capture pulse, which the tester gives after the two fast pulses"

# Own checks, each shown failing on a built file that a fault script in faults/ damages
# Layout stages named with -o are taken as built, so that make rebuilds nothing in the fault's copy.

# Scan chains crossed
[[fault]]
name = "crossed_scan_chains"
build = "python3 faults/cross_scan_chains.py build/flow/finish/final.v"
command = "make scan-shift NETLIST=build/flow/finish/final.v"
says = "chain 3 starts at port scan_in[7], not scan_in[3]"
needs = ["build/flow/finish/final.v"]

# Scan flop on the raw clock
[[fault]]
name = "raw_clock_scan_flop"
build = "python3 faults/raw_clock_flop.py build/flow/finish/final.v"
command = "make scan-shift NETLIST=build/flow/finish/final.v"
says = "scan_shift: FAIL: 1 of 16 chains mismatch"
needs = ["build/flow/finish/final.v"]

# Control output without reset
[[fault]]
name = "unreset_control_output"
build = "python3 faults/unreset_control_output.py build/flow/finish/final.v"
command = "make four-state NETLIST=build/flow/finish/final.v"
says = "reset_x: FAIL: 1 control outputs unknown"
needs = ["build/flow/finish/final.v"]

# Controller gate open through shift
[[fault]]
name = "controller_gate_open"
build = "python3 faults/open_controller_gate.py build/flow/finish/final.v"
command = "make capture-pulses NETLIST=build/flow/finish/final.v"
says = "capture: FAIL: 50 of 50 sequences wrong"
needs = ["build/flow/finish/final.v"]

# Root gate in front of a watched doubly gated leaf without its scan enable
# The capture bench without delays watches no leaf, so the fault is judged on the routed delays at tt, from
# the project's own extraction, as the delayed clock branch is.
[[fault]]
name = "root_gate_without_scan_enable"
build = "python3 faults/root_gate_without_scan_enable.py build/flow/finish/final.v"
command = "make -o build/flow/finish/final.odb capture-pulses-timed-typical TIMED_DB=build/flow/finish/final.odb TIMED_NETLIST=build/flow/finish/final.v TIMED_SPEF_DIR=build/flow/finish/spef"
says = "wrong 0 0, leaves wrong 1  FAILED"
needs = ["build/flow/finish/final.v", "build/flow/finish/final.odb", "build/flow/finish/spef/tt_025C_1v80.spef"]

# Delay cell in a clock branch
# The swap keeps every net, so the clean layout's SPEF still annotates the copy. The SPEF is the project's own
# extraction of the finished layout (make own-spef, run by make signoff before the sign-off run), since a
# fault's copy of the project holds no output of the sign-off run that plants it.
[[fault]]
name = "delayed_clock_branch"
build = "make fault-database FAULT_SCRIPT=faults/delayed_clock_branch.tcl FAULT_DATABASE=build/flow/finish/final.odb"
command = "make -o build/flow/finish/final.odb clock-report CLOCK_DB=build/flow/finish/final.odb CLOCK_SPEF_DIR=build/flow/finish/spef"
says = "rows over the limits"
needs = ["build/flow/finish/final.odb", "build/flow/finish/spef/ss_100C_1v60.spef",
    "build/flow/finish/spef/tt_025C_1v80.spef", "build/flow/finish/spef/ff_n40C_1v95.spef"]

# Early SRAM read clock
[[fault]]
name = "early_sram_clock"
build = "make fault-database FAULT_SCRIPT=faults/early_sram_clock.tcl FAULT_DATABASE=build/flow/finish/final.odb"
command = "make -o build/flow/finish/final.odb sram-read-hold CLOCK_DB=build/flow/finish/final.odb"
says = "over 9 sessions: FAIL"
needs = ["build/flow/finish/final.odb"]

# Cell in a column gap
[[fault]]
name = "cell_in_column_gap"
build = "python3 faults/cell_in_column_gap.py build/flow/detail_place/placed.def"
command = "make -o build/flow/detail_place/placed.def check-floorplan"
says = "check_floorplan: FAIL keepouts"
needs = ["build/flow/detail_place/placed.def"]

# Event pin on the west edge
[[fault]]
name = "west_event_pin"
build = "python3 faults/west_event_pin.py build/flow/detail_place/placed.def"
command = "make -o build/flow/detail_place/placed.def pin-edges"
says = "pin_edges: FAIL: 1 pins break the table"
needs = ["build/flow/detail_place/placed.def", "build/flow/synth/positano_avg.v"]

# Spare input off its tie net
[[fault]]
name = "untied_spare"
build = "python3 faults/untied_spare.py build/flow/detail_place/placed.def"
command = "make -o build/flow/detail_place/placed.def spare-cells"
says = "spare_cells: FAIL: 1 spare input pins are on no net driven by a tie cell output"
needs = ["build/flow/detail_place/placed.def", "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

# Negative slack after routing
[[fault]]
name = "negative_route_slack"
build = "python3 faults/negative_route_slack.py build/flow/logs/eco.log"
command = "scripts/route_slack.sh build/flow/logs/eco.log signoff/pending"
says = "route_slack: FAIL: negative slack at 1 corners"

# Placed cell without layout
# The GDS is removed first, so that the merge runs on the clean copy too.
[[fault]]
name = "cell_without_layout"
build = "python3 faults/fake_antenna_diode.py build/flow/finish/final.def"
command = "rm -f build/flow/gds/positano_avg.gds && make -o build/flow/finish/final.def gds"
says = "gds_merge: no layout for 1 cells"
needs = ["build/flow/finish/final.def"]

# Root clock gate that never closes
[[fault]]
name = "ungated_weighting"
build = "python3 faults/ungated_weighting.py build/flow/finish/final.def"
command = "make -o build/flow/finish/final.def idle-power POWER_DEF=build/flow/finish/final.def"
says = "limit 12%: FAIL"
needs = ["build/flow/finish/final.def"]
release = true

[power]
# The supply points below are written by flow/pdn.tcl (pdn_sources.toml) for the current outline
sources.VDD = [
    ["met5", 6.060, 32.640],
    ["met5", 2966.460, 32.640],
    ["met5", 6.060, 59.840],
    ["met5", 2966.460, 59.840],
    ["met5", 6.060, 87.040],
    ["met5", 2966.460, 87.040],
    ["met5", 6.060, 114.240],
    ["met5", 2966.460, 114.240],
    ["met5", 6.060, 141.440],
    ["met5", 2966.460, 141.440],
    ["met5", 6.060, 168.640],
    ["met5", 2966.460, 168.640],
    ["met5", 6.060, 195.840],
    ["met5", 2966.460, 195.840],
    ["met5", 6.060, 223.040],
    ["met5", 2966.460, 223.040],
    ["met5", 6.060, 250.240],
    ["met5", 2966.460, 250.240],
    ["met5", 6.060, 277.440],
    ["met5", 2966.460, 277.440],
    ["met5", 6.060, 304.640],
    ["met5", 2966.460, 304.640],
    ["met5", 6.060, 331.840],
    ["met5", 2966.460, 331.840],
    ["met5", 6.060, 359.040],
    ["met5", 2966.460, 359.040],
    ["met5", 6.060, 386.240],
    ["met5", 2966.460, 386.240],
    ["met5", 6.060, 413.440],
    ["met5", 2966.460, 413.440],
    ["met5", 6.060, 440.640],
    ["met5", 2966.460, 440.640],
    ["met5", 6.060, 467.840],
    ["met5", 2966.460, 467.840],
    ["met5", 6.060, 495.040],
    ["met5", 2966.460, 495.040],
    ["met5", 6.060, 522.240],
    ["met5", 2966.460, 522.240],
    ["met5", 6.060, 549.440],
    ["met5", 2966.460, 549.440],
    ["met5", 6.060, 576.640],
    ["met5", 2966.460, 576.640],
    ["met5", 6.060, 603.840],
    ["met5", 2966.460, 603.840],
    ["met5", 6.060, 631.040],
    ["met5", 2966.460, 631.040],
    ["met5", 6.060, 658.240],
    ["met5", 2966.460, 658.240],
    ["met5", 6.060, 685.440],
    ["met5", 2966.460, 685.440],
    ["met5", 6.060, 712.640],
    ["met5", 2966.460, 712.640],
    ["met5", 6.060, 739.840],
    ["met5", 2966.460, 739.840],
    ["met5", 6.060, 767.040],
    ["met5", 2966.460, 767.040],
    ["met5", 6.060, 794.240],
    ["met5", 2966.460, 794.240],
    ["met5", 6.060, 821.440],
    ["met5", 2966.460, 821.440],
    ["met5", 6.060, 848.640],
    ["met5", 2966.460, 848.640],
    ["met5", 6.060, 875.840],
    ["met5", 2966.460, 875.840],
    ["met5", 6.060, 903.040],
    ["met5", 2966.460, 903.040],
    ["met5", 6.060, 930.240],
    ["met5", 2966.460, 930.240],
    ["met5", 6.060, 957.440],
    ["met5", 2966.460, 957.440],
    ["met5", 6.060, 984.640],
    ["met5", 2966.460, 984.640],
    ["met5", 6.060, 1011.840],
    ["met5", 2966.460, 1011.840],
    ["met5", 6.060, 1039.040],
    ["met5", 2966.460, 1039.040],
    ["met5", 6.060, 1066.240],
    ["met5", 2966.460, 1066.240],
    ["met5", 6.060, 1093.440],
    ["met5", 2966.460, 1093.440],
    ["met5", 6.060, 1120.640],
    ["met5", 2966.460, 1120.640],
    ["met5", 6.060, 1147.840],
    ["met5", 2966.460, 1147.840],
    ["met5", 6.060, 1175.040],
    ["met5", 2966.460, 1175.040],
    ["met5", 6.060, 1202.240],
    ["met5", 2966.460, 1202.240],
    ["met5", 6.060, 1229.440],
    ["met5", 2966.460, 1229.440],
    ["met5", 6.060, 1256.640],
    ["met5", 2966.460, 1256.640],
    ["met5", 6.060, 1283.840],
    ["met5", 2966.460, 1283.840],
    ["met5", 6.060, 1311.040],
    ["met5", 2966.460, 1311.040],
    ["met5", 6.060, 1338.240],
    ["met5", 2966.460, 1338.240],
    ["met5", 6.060, 1365.440],
    ["met5", 2966.460, 1365.440],
    ["met5", 6.060, 1392.640],
    ["met5", 2966.460, 1392.640],
    ["met5", 6.060, 1419.840],
    ["met5", 2966.460, 1419.840],
    ["met5", 6.060, 1447.040],
    ["met5", 2966.460, 1447.040],
    ["met5", 6.060, 1474.240],
    ["met5", 2966.460, 1474.240],
    ["met5", 6.060, 1501.440],
    ["met5", 2966.460, 1501.440],
    ["met5", 6.060, 1528.640],
    ["met5", 2966.460, 1528.640],
    ["met5", 6.060, 1555.840],
    ["met5", 2966.460, 1555.840],
    ["met5", 6.060, 1583.040],
    ["met5", 2966.460, 1583.040],
    ["met5", 6.060, 1610.240],
    ["met5", 2966.460, 1610.240],
    ["met5", 6.060, 1637.440],
    ["met5", 2966.460, 1637.440],
    ["met5", 6.060, 1664.640],
    ["met5", 2966.460, 1664.640],
    ["met5", 6.060, 1691.840],
    ["met5", 2966.460, 1691.840],
    ["met5", 6.060, 1719.040],
    ["met5", 2966.460, 1719.040],
    ["met5", 6.060, 1746.240],
    ["met5", 2966.460, 1746.240],
    ["met5", 6.060, 1773.440],
    ["met5", 2966.460, 1773.440],
    ["met5", 6.060, 1800.640],
    ["met5", 2966.460, 1800.640],
    ["met5", 6.060, 1827.840],
    ["met5", 2966.460, 1827.840],
    ["met5", 6.060, 1855.040],
    ["met5", 2966.460, 1855.040],
    ["met5", 6.060, 1882.240],
    ["met5", 2966.460, 1882.240],
    ["met5", 6.060, 1909.440],
    ["met5", 2966.460, 1909.440],
    ["met5", 6.060, 1936.640],
    ["met5", 2966.460, 1936.640],
    ["met5", 6.060, 1963.840],
    ["met5", 2966.460, 1963.840],
]
sources.VSS = [
    ["met5", 6.060, 19.040],
    ["met5", 2966.460, 19.040],
    ["met5", 6.060, 46.240],
    ["met5", 2966.460, 46.240],
    ["met5", 6.060, 73.440],
    ["met5", 2966.460, 73.440],
    ["met5", 6.060, 100.640],
    ["met5", 2966.460, 100.640],
    ["met5", 6.060, 127.840],
    ["met5", 2966.460, 127.840],
    ["met5", 6.060, 155.040],
    ["met5", 2966.460, 155.040],
    ["met5", 6.060, 182.240],
    ["met5", 2966.460, 182.240],
    ["met5", 6.060, 209.440],
    ["met5", 2966.460, 209.440],
    ["met5", 6.060, 236.640],
    ["met5", 2966.460, 236.640],
    ["met5", 6.060, 263.840],
    ["met5", 2966.460, 263.840],
    ["met5", 6.060, 291.040],
    ["met5", 2966.460, 291.040],
    ["met5", 6.060, 318.240],
    ["met5", 2966.460, 318.240],
    ["met5", 6.060, 345.440],
    ["met5", 2966.460, 345.440],
    ["met5", 6.060, 372.640],
    ["met5", 2966.460, 372.640],
    ["met5", 6.060, 399.840],
    ["met5", 2966.460, 399.840],
    ["met5", 6.060, 427.040],
    ["met5", 2966.460, 427.040],
    ["met5", 6.060, 454.240],
    ["met5", 2966.460, 454.240],
    ["met5", 6.060, 481.440],
    ["met5", 2966.460, 481.440],
    ["met5", 6.060, 508.640],
    ["met5", 2966.460, 508.640],
    ["met5", 6.060, 535.840],
    ["met5", 2966.460, 535.840],
    ["met5", 6.060, 563.040],
    ["met5", 2966.460, 563.040],
    ["met5", 6.060, 590.240],
    ["met5", 2966.460, 590.240],
    ["met5", 6.060, 617.440],
    ["met5", 2966.460, 617.440],
    ["met5", 6.060, 644.640],
    ["met5", 2966.460, 644.640],
    ["met5", 6.060, 671.840],
    ["met5", 2966.460, 671.840],
    ["met5", 6.060, 699.040],
    ["met5", 2966.460, 699.040],
    ["met5", 6.060, 726.240],
    ["met5", 2966.460, 726.240],
    ["met5", 6.060, 753.440],
    ["met5", 2966.460, 753.440],
    ["met5", 6.060, 780.640],
    ["met5", 2966.460, 780.640],
    ["met5", 6.060, 807.840],
    ["met5", 2966.460, 807.840],
    ["met5", 6.060, 835.040],
    ["met5", 2966.460, 835.040],
    ["met5", 6.060, 862.240],
    ["met5", 2966.460, 862.240],
    ["met5", 6.060, 889.440],
    ["met5", 2966.460, 889.440],
    ["met5", 6.060, 916.640],
    ["met5", 2966.460, 916.640],
    ["met5", 6.060, 943.840],
    ["met5", 2966.460, 943.840],
    ["met5", 6.060, 971.040],
    ["met5", 2966.460, 971.040],
    ["met5", 6.060, 998.240],
    ["met5", 2966.460, 998.240],
    ["met5", 6.060, 1025.440],
    ["met5", 2966.460, 1025.440],
    ["met5", 6.060, 1052.640],
    ["met5", 2966.460, 1052.640],
    ["met5", 6.060, 1079.840],
    ["met5", 2966.460, 1079.840],
    ["met5", 6.060, 1107.040],
    ["met5", 2966.460, 1107.040],
    ["met5", 6.060, 1134.240],
    ["met5", 2966.460, 1134.240],
    ["met5", 6.060, 1161.440],
    ["met5", 2966.460, 1161.440],
    ["met5", 6.060, 1188.640],
    ["met5", 2966.460, 1188.640],
    ["met5", 6.060, 1215.840],
    ["met5", 2966.460, 1215.840],
    ["met5", 6.060, 1243.040],
    ["met5", 2966.460, 1243.040],
    ["met5", 6.060, 1270.240],
    ["met5", 2966.460, 1270.240],
    ["met5", 6.060, 1297.440],
    ["met5", 2966.460, 1297.440],
    ["met5", 6.060, 1324.640],
    ["met5", 2966.460, 1324.640],
    ["met5", 6.060, 1351.840],
    ["met5", 2966.460, 1351.840],
    ["met5", 6.060, 1379.040],
    ["met5", 2966.460, 1379.040],
    ["met5", 6.060, 1406.240],
    ["met5", 2966.460, 1406.240],
    ["met5", 6.060, 1433.440],
    ["met5", 2966.460, 1433.440],
    ["met5", 6.060, 1460.640],
    ["met5", 2966.460, 1460.640],
    ["met5", 6.060, 1487.840],
    ["met5", 2966.460, 1487.840],
    ["met5", 6.060, 1515.040],
    ["met5", 2966.460, 1515.040],
    ["met5", 6.060, 1542.240],
    ["met5", 2966.460, 1542.240],
    ["met5", 6.060, 1569.440],
    ["met5", 2966.460, 1569.440],
    ["met5", 6.060, 1596.640],
    ["met5", 2966.460, 1596.640],
    ["met5", 6.060, 1623.840],
    ["met5", 2966.460, 1623.840],
    ["met5", 6.060, 1651.040],
    ["met5", 2966.460, 1651.040],
    ["met5", 6.060, 1678.240],
    ["met5", 2966.460, 1678.240],
    ["met5", 6.060, 1705.440],
    ["met5", 2966.460, 1705.440],
    ["met5", 6.060, 1732.640],
    ["met5", 2966.460, 1732.640],
    ["met5", 6.060, 1759.840],
    ["met5", 2966.460, 1759.840],
    ["met5", 6.060, 1787.040],
    ["met5", 2966.460, 1787.040],
    ["met5", 6.060, 1814.240],
    ["met5", 2966.460, 1814.240],
    ["met5", 6.060, 1841.440],
    ["met5", 2966.460, 1841.440],
    ["met5", 6.060, 1868.640],
    ["met5", 2966.460, 1868.640],
    ["met5", 6.060, 1895.840],
    ["met5", 2966.460, 1895.840],
    ["met5", 6.060, 1923.040],
    ["met5", 2966.460, 1923.040],
    ["met5", 6.060, 1950.240],
    ["met5", 2966.460, 1950.240],
    ["met5", 6.060, 1977.440],
    ["met5", 2966.460, 1977.440],
]
