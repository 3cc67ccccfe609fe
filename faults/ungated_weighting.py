#!/usr/bin/env python3
# Deliberate test fault: root clock gate that never closes
# Plants a deliberate test fault in the finished DEF: the weighting unit's root clock gate takes its
# enable from the core clock controller's gate enable, which stays high outside test mode, so the
# weighting unit keeps its clock through every idle interval.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/finish/final.def"
pin = " ( u_cg_weighting.u_cell GATE )"
controller = "( u_occ_core.u_clock_gate.u_cell GATE )"
with open(path) as handle:
    text = handle.read()

# Take the gate pin off its net
start = text.index("\nNETS ")
at = text.find(pin, start)
if at < 0:
    sys.exit(f"fault: {pin.strip()} not found in {path}")
source = re.search(r"- (\S+)", text[text.rfind("\n", 0, at):at]).group(1)
text = text[:at] + text[at + len(pin):]

# Join it to the net of the controller's gate enable, found by that pin
at = text.find(controller, start)
if at < 0:
    sys.exit(f"fault: {controller} not found in {path}")
found = list(re.compile(r"^\s*- (\S+) ", re.M).finditer(text, start, at))[-1]
target = found.group(1)
text = text[:found.end() - 1] + pin + text[found.end() - 1:]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: u_cg_weighting.u_cell GATE moved from net {source} to {target}")
