#!/usr/bin/env python3
# Deliberate test fault: untied spare input
# Plants a deliberate test fault in a placed or routed DEF: the first spare cell input on the first spare tie net
# is taken off that net and left floating, as a spare cell that the flow forgot to tie would be.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/detail_place/placed.def"
with open(path) as handle:
    text = handle.read()

# Find the first spare tie net and an input on it
start = text.index("\nNETS ")
net = re.compile(r"\n\s*- (spare_g\d{3}_lo)((?:\s+\( \S+ \S+ \))*)").search(text, start)
if not net:
    sys.exit(f"fault: no spare tie net in {path}")
pin = next((found for found in re.finditer(r"\s+\( (spare_g\d{3}_\S+) (\S+) \)", net.group(2))
            if not found.group(1).endswith("_tie")), None)
if not pin:
    sys.exit(f"fault: {net.group(1)} ties no spare input")

# Cut it from the net's connections
cut = net.start(2) + pin.start()
text = text[:cut] + text[net.start(2) + pin.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {pin.group(1)} {pin.group(2)} taken off {net.group(1)}")
