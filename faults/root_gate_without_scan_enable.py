#!/usr/bin/env python3
# Deliberate test fault: root gate in front of a doubly gated leaf without its scan enable
# Plants a deliberate test fault in a built netlist: the root clock gate in front of the doubly gated leaf
# that the capture check picks behind another root gate than its singly gated leaf (the one behind the
# gate chain with the most flops) loses its scan enable, SCE tied low. Through shift it then passes
# scan_clk only while its functional enable happens to be high, so the flops behind it and behind the
# leaf gates after it miss shift pulses; no other leaf that the check watches is behind that gate. The
# capture bench with the routed delays, which watches the leaves, then finds that leaf wrong.

import sys

from netlist import MODELS, connect, trace
from occ_clocks import CONTROLLERS, clock_leaves, output_mux, pick_leaves
from scan_chains import read_outputs

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/finish/final.v"
netlist, tracer = trace(path)
outputs = read_outputs(MODELS)
prefix = CONTROLLERS[0][0]
mux, cell, net = output_mux(netlist, outputs, prefix)
picks = pick_leaves(clock_leaves(netlist, outputs, net))
single = {gates[0] for depth, name, gates, rule in picks if len(gates) == 1}
victims = [(name, gates) for depth, name, gates, rule in picks if len(gates) == 2 and gates[0] not in single]
if not victims:
    sys.exit(f"fault: no doubly gated leaf picked behind {prefix} with a root gate of its own")
leaf, gates = victims[0]
gate = gates[0]
before = netlist.pins[gate]["SCE"][0]

# Tie the gate's scan enable low
with open(path) as handle:
    text = handle.read()
text = connect(text, gate, "SCE", "1'b0")
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {gate.lstrip(chr(92))} SCE {before.lstrip(chr(92))} -> 1'b0, "
      f"in front of {gates[1].lstrip(chr(92))} and leaf {leaf.lstrip(chr(92))}")
