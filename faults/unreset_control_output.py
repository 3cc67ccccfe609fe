#!/usr/bin/env python3
# Deliberate test fault: control output without reset
# Plants a deliberate test fault in a built netlist: the flop that drives axi_bvalid becomes a scan
# flop without reset, so the output holds its unknown power-on value until a write response sets it.

import re
import sys

from netlist import change_cell, disconnect, trace

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/finish/final.v"
port = "axi_bvalid"
netlist, tracer = trace(path)
flop, pin, inverted = tracer.source(port)
cell = netlist.cells.get(flop, "")
if pin != "Q" or not re.search(r"__sdfrtp_\d+$", cell):
    sys.exit(f"fault: {port} comes from {cell} {flop} pin {pin}, not from a scan flop with reset")

# Drop the reset pin and take the same flop without reset
with open(path) as handle:
    text = handle.read()
text = disconnect(text, flop, "RESET_B")
text = change_cell(text, flop, re.sub(r"__sdfrtp_", "__sdfxtp_", cell))
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {port} driven by {flop.lstrip(chr(92))}, now {re.sub('__sdfrtp_', '__sdfxtp_', cell)} without reset")
