#!/usr/bin/env python3
# Deliberate test fault: controller clock gate open in shift
# Plants a deliberate test fault in a built netlist: the core clock controller's gate takes its enable
# from the armed flag, which is set through shift, so functional pulses pass as soon as scan_en falls.

import sys

from netlist import connect, trace

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/finish/final.v"
gate = "\\u_occ_core.u_clock_gate.u_cell"
armed = "\\u_occ_core.armed"
netlist, tracer = trace(path)
if gate not in netlist.cells or armed not in tracer.drivers:
    sys.exit(f"fault: {gate} or net {armed} not found")
before = netlist.pins[gate]["GATE"][0]

# Take the gate enable from the armed flag
with open(path) as handle:
    text = handle.read()
text = connect(text, gate, "GATE", armed)
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {gate.lstrip(chr(92))} GATE {before.lstrip(chr(92))} -> {armed.lstrip(chr(92))}")
