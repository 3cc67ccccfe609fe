#!/usr/bin/env python3
# Deliberate test fault: crossed scan chains
# Plants a deliberate test fault in a built netlist: two flops in the middle of scan chains 3 and 7
# swap their scan inputs, so that each chain's scan_out carries the other chain's upstream half.

import sys

from netlist import connect, trace

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/finish/final.v"
netlist, tracer = trace(path)
first = tracer.chain(3)[0]
second = tracer.chain(7)[0]
middle = min(len(first), len(second)) // 2
victims = (first[middle], second[middle])
inputs = [netlist.pins[victim]["SCD"][0] for victim in victims]

# Swap the scan inputs of the two flops
with open(path) as handle:
    text = handle.read()
text = connect(text, victims[0], "SCD", inputs[1])
text = connect(text, victims[1], "SCD", inputs[0])
with open(path, "w") as handle:
    handle.write(text)
for victim, before, after in zip(victims, inputs, reversed(inputs)):
    print(f"fault: {victim.lstrip(chr(92))} scan input {before.lstrip(chr(92))} -> {after.lstrip(chr(92))}")
