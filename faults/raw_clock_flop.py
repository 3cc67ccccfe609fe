#!/usr/bin/env python3
# Deliberate test fault: scan flop on the raw clock pin
# Plants a deliberate test fault in a built netlist: the middle flop of scan chain 5 takes its clock
# straight from the clk_core pin, around the clock controller, so it runs at speed while the chain shifts.

import sys

from netlist import connect, trace

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/finish/final.v"
netlist, tracer = trace(path)
flops = tracer.chain(5)[0]
victim = flops[len(flops) // 2]
before = netlist.pins[victim]["CLK"][0]

# Clock the flop from the pin
with open(path) as handle:
    text = handle.read()
text = connect(text, victim, "CLK", "clk_core")
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {victim.lstrip(chr(92))} clock {before.lstrip(chr(92))} -> clk_core")
