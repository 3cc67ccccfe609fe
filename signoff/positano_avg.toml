include = "signoff/positano_avg.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/synth/positano_avg.v"
def = "build/flow/detail_place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

[power]
sources.VDD = [
    ["met5", 6.060, 32.640],
    ["met5", 2901.140, 32.640],
    ["met5", 6.060, 59.840],
    ["met5", 2901.140, 59.840],
    ["met5", 6.060, 87.040],
    ["met5", 2901.140, 87.040],
    ["met5", 6.060, 114.240],
    ["met5", 2901.140, 114.240],
    ["met5", 6.060, 141.440],
    ["met5", 2901.140, 141.440],
    ["met5", 6.060, 168.640],
    ["met5", 2901.140, 168.640],
    ["met5", 6.060, 195.840],
    ["met5", 2901.140, 195.840],
    ["met5", 6.060, 223.040],
    ["met5", 2901.140, 223.040],
    ["met5", 6.060, 250.240],
    ["met5", 2901.140, 250.240],
    ["met5", 6.060, 277.440],
    ["met5", 2901.140, 277.440],
    ["met5", 6.060, 304.640],
    ["met5", 2901.140, 304.640],
    ["met5", 6.060, 331.840],
    ["met5", 2901.140, 331.840],
    ["met5", 6.060, 359.040],
    ["met5", 2901.140, 359.040],
    ["met5", 6.060, 386.240],
    ["met5", 2901.140, 386.240],
    ["met5", 6.060, 413.440],
    ["met5", 2901.140, 413.440],
    ["met5", 6.060, 440.640],
    ["met5", 2901.140, 440.640],
    ["met5", 6.060, 467.840],
    ["met5", 2901.140, 467.840],
    ["met5", 6.060, 495.040],
    ["met5", 2901.140, 495.040],
    ["met5", 6.060, 522.240],
    ["met5", 2901.140, 522.240],
    ["met5", 6.060, 549.440],
    ["met5", 2901.140, 549.440],
    ["met5", 6.060, 576.640],
    ["met5", 2901.140, 576.640],
    ["met5", 6.060, 603.840],
    ["met5", 2901.140, 603.840],
    ["met5", 6.060, 631.040],
    ["met5", 2901.140, 631.040],
    ["met5", 6.060, 658.240],
    ["met5", 2901.140, 658.240],
    ["met5", 6.060, 685.440],
    ["met5", 2901.140, 685.440],
    ["met5", 6.060, 712.640],
    ["met5", 2901.140, 712.640],
    ["met5", 6.060, 739.840],
    ["met5", 2901.140, 739.840],
    ["met5", 6.060, 767.040],
    ["met5", 2901.140, 767.040],
    ["met5", 6.060, 794.240],
    ["met5", 2901.140, 794.240],
    ["met5", 6.060, 821.440],
    ["met5", 2901.140, 821.440],
    ["met5", 6.060, 848.640],
    ["met5", 2901.140, 848.640],
    ["met5", 6.060, 875.840],
    ["met5", 2901.140, 875.840],
    ["met5", 6.060, 903.040],
    ["met5", 2901.140, 903.040],
    ["met5", 6.060, 930.240],
    ["met5", 2901.140, 930.240],
    ["met5", 6.060, 957.440],
    ["met5", 2901.140, 957.440],
    ["met5", 6.060, 984.640],
    ["met5", 2901.140, 984.640],
    ["met5", 6.060, 1011.840],
    ["met5", 2901.140, 1011.840],
    ["met5", 6.060, 1039.040],
    ["met5", 2901.140, 1039.040],
    ["met5", 6.060, 1066.240],
    ["met5", 2901.140, 1066.240],
    ["met5", 6.060, 1093.440],
    ["met5", 2901.140, 1093.440],
    ["met5", 6.060, 1120.640],
    ["met5", 2901.140, 1120.640],
    ["met5", 6.060, 1147.840],
    ["met5", 2901.140, 1147.840],
    ["met5", 6.060, 1175.040],
    ["met5", 2901.140, 1175.040],
    ["met5", 6.060, 1202.240],
    ["met5", 2901.140, 1202.240],
    ["met5", 6.060, 1229.440],
    ["met5", 2901.140, 1229.440],
    ["met5", 6.060, 1256.640],
    ["met5", 2901.140, 1256.640],
    ["met5", 6.060, 1283.840],
    ["met5", 2901.140, 1283.840],
    ["met5", 6.060, 1311.040],
    ["met5", 2901.140, 1311.040],
    ["met5", 6.060, 1338.240],
    ["met5", 2901.140, 1338.240],
    ["met5", 6.060, 1365.440],
    ["met5", 2901.140, 1365.440],
    ["met5", 6.060, 1392.640],
    ["met5", 2901.140, 1392.640],
    ["met5", 6.060, 1419.840],
    ["met5", 2901.140, 1419.840],
    ["met5", 6.060, 1447.040],
    ["met5", 2901.140, 1447.040],
    ["met5", 6.060, 1474.240],
    ["met5", 2901.140, 1474.240],
    ["met5", 6.060, 1501.440],
    ["met5", 2901.140, 1501.440],
    ["met5", 6.060, 1528.640],
    ["met5", 2901.140, 1528.640],
    ["met5", 6.060, 1555.840],
    ["met5", 2901.140, 1555.840],
    ["met5", 6.060, 1583.040],
    ["met5", 2901.140, 1583.040],
    ["met5", 6.060, 1610.240],
    ["met5", 2901.140, 1610.240],
    ["met5", 6.060, 1637.440],
    ["met5", 2901.140, 1637.440],
    ["met5", 6.060, 1664.640],
    ["met5", 2901.140, 1664.640],
    ["met5", 6.060, 1691.840],
    ["met5", 2901.140, 1691.840],
    ["met5", 6.060, 1719.040],
    ["met5", 2901.140, 1719.040],
    ["met5", 6.060, 1746.240],
    ["met5", 2901.140, 1746.240],
    ["met5", 6.060, 1773.440],
    ["met5", 2901.140, 1773.440],
    ["met5", 6.060, 1800.640],
    ["met5", 2901.140, 1800.640],
    ["met5", 6.060, 1827.840],
    ["met5", 2901.140, 1827.840],
    ["met5", 6.060, 1855.040],
    ["met5", 2901.140, 1855.040],
    ["met5", 6.060, 1882.240],
    ["met5", 2901.140, 1882.240],
    ["met5", 6.060, 1909.440],
    ["met5", 2901.140, 1909.440],
    ["met5", 6.060, 1936.640],
    ["met5", 2901.140, 1936.640],
]
sources.VSS = [
    ["met5", 6.060, 19.040],
    ["met5", 2901.140, 19.040],
    ["met5", 6.060, 46.240],
    ["met5", 2901.140, 46.240],
    ["met5", 6.060, 73.440],
    ["met5", 2901.140, 73.440],
    ["met5", 6.060, 100.640],
    ["met5", 2901.140, 100.640],
    ["met5", 6.060, 127.840],
    ["met5", 2901.140, 127.840],
    ["met5", 6.060, 155.040],
    ["met5", 2901.140, 155.040],
    ["met5", 6.060, 182.240],
    ["met5", 2901.140, 182.240],
    ["met5", 6.060, 209.440],
    ["met5", 2901.140, 209.440],
    ["met5", 6.060, 236.640],
    ["met5", 2901.140, 236.640],
    ["met5", 6.060, 263.840],
    ["met5", 2901.140, 263.840],
    ["met5", 6.060, 291.040],
    ["met5", 2901.140, 291.040],
    ["met5", 6.060, 318.240],
    ["met5", 2901.140, 318.240],
    ["met5", 6.060, 345.440],
    ["met5", 2901.140, 345.440],
    ["met5", 6.060, 372.640],
    ["met5", 2901.140, 372.640],
    ["met5", 6.060, 399.840],
    ["met5", 2901.140, 399.840],
    ["met5", 6.060, 427.040],
    ["met5", 2901.140, 427.040],
    ["met5", 6.060, 454.240],
    ["met5", 2901.140, 454.240],
    ["met5", 6.060, 481.440],
    ["met5", 2901.140, 481.440],
    ["met5", 6.060, 508.640],
    ["met5", 2901.140, 508.640],
    ["met5", 6.060, 535.840],
    ["met5", 2901.140, 535.840],
    ["met5", 6.060, 563.040],
    ["met5", 2901.140, 563.040],
    ["met5", 6.060, 590.240],
    ["met5", 2901.140, 590.240],
    ["met5", 6.060, 617.440],
    ["met5", 2901.140, 617.440],
    ["met5", 6.060, 644.640],
    ["met5", 2901.140, 644.640],
    ["met5", 6.060, 671.840],
    ["met5", 2901.140, 671.840],
    ["met5", 6.060, 699.040],
    ["met5", 2901.140, 699.040],
    ["met5", 6.060, 726.240],
    ["met5", 2901.140, 726.240],
    ["met5", 6.060, 753.440],
    ["met5", 2901.140, 753.440],
    ["met5", 6.060, 780.640],
    ["met5", 2901.140, 780.640],
    ["met5", 6.060, 807.840],
    ["met5", 2901.140, 807.840],
    ["met5", 6.060, 835.040],
    ["met5", 2901.140, 835.040],
    ["met5", 6.060, 862.240],
    ["met5", 2901.140, 862.240],
    ["met5", 6.060, 889.440],
    ["met5", 2901.140, 889.440],
    ["met5", 6.060, 916.640],
    ["met5", 2901.140, 916.640],
    ["met5", 6.060, 943.840],
    ["met5", 2901.140, 943.840],
    ["met5", 6.060, 971.040],
    ["met5", 2901.140, 971.040],
    ["met5", 6.060, 998.240],
    ["met5", 2901.140, 998.240],
    ["met5", 6.060, 1025.440],
    ["met5", 2901.140, 1025.440],
    ["met5", 6.060, 1052.640],
    ["met5", 2901.140, 1052.640],
    ["met5", 6.060, 1079.840],
    ["met5", 2901.140, 1079.840],
    ["met5", 6.060, 1107.040],
    ["met5", 2901.140, 1107.040],
    ["met5", 6.060, 1134.240],
    ["met5", 2901.140, 1134.240],
    ["met5", 6.060, 1161.440],
    ["met5", 2901.140, 1161.440],
    ["met5", 6.060, 1188.640],
    ["met5", 2901.140, 1188.640],
    ["met5", 6.060, 1215.840],
    ["met5", 2901.140, 1215.840],
    ["met5", 6.060, 1243.040],
    ["met5", 2901.140, 1243.040],
    ["met5", 6.060, 1270.240],
    ["met5", 2901.140, 1270.240],
    ["met5", 6.060, 1297.440],
    ["met5", 2901.140, 1297.440],
    ["met5", 6.060, 1324.640],
    ["met5", 2901.140, 1324.640],
    ["met5", 6.060, 1351.840],
    ["met5", 2901.140, 1351.840],
    ["met5", 6.060, 1379.040],
    ["met5", 2901.140, 1379.040],
    ["met5", 6.060, 1406.240],
    ["met5", 2901.140, 1406.240],
    ["met5", 6.060, 1433.440],
    ["met5", 2901.140, 1433.440],
    ["met5", 6.060, 1460.640],
    ["met5", 2901.140, 1460.640],
    ["met5", 6.060, 1487.840],
    ["met5", 2901.140, 1487.840],
    ["met5", 6.060, 1515.040],
    ["met5", 2901.140, 1515.040],
    ["met5", 6.060, 1542.240],
    ["met5", 2901.140, 1542.240],
    ["met5", 6.060, 1569.440],
    ["met5", 2901.140, 1569.440],
    ["met5", 6.060, 1596.640],
    ["met5", 2901.140, 1596.640],
    ["met5", 6.060, 1623.840],
    ["met5", 2901.140, 1623.840],
    ["met5", 6.060, 1651.040],
    ["met5", 2901.140, 1651.040],
    ["met5", 6.060, 1678.240],
    ["met5", 2901.140, 1678.240],
    ["met5", 6.060, 1705.440],
    ["met5", 2901.140, 1705.440],
    ["met5", 6.060, 1732.640],
    ["met5", 2901.140, 1732.640],
    ["met5", 6.060, 1759.840],
    ["met5", 2901.140, 1759.840],
    ["met5", 6.060, 1787.040],
    ["met5", 2901.140, 1787.040],
    ["met5", 6.060, 1814.240],
    ["met5", 2901.140, 1814.240],
    ["met5", 6.060, 1841.440],
    ["met5", 2901.140, 1841.440],
    ["met5", 6.060, 1868.640],
    ["met5", 2901.140, 1868.640],
    ["met5", 6.060, 1895.840],
    ["met5", 2901.140, 1895.840],
    ["met5", 6.060, 1923.040],
    ["met5", 2901.140, 1923.040],
]
