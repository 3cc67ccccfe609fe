#!/usr/bin/env python3
# Deliberate test fault: placed cell without layout
# Plants a deliberate test fault in the finished DEF: one antenna diode is swapped for the kit's fake
# diode, which has a LEF abstract of the same size and pins but no layout in the cell library's GDS.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/finish/final.def"
with open(path) as handle:
    text = handle.read()
found = re.search(r"^(\s*- (\S+) )sky130_fd_sc_hd__diode_2( \+ PLACED)", text, re.M)
if not found:
    sys.exit(f"fault: no placed antenna diode in {path}")
text = text[:found.start()] + found.group(1) + "sky130_ef_sc_hd__fakediode_2" + found.group(3) + text[found.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {found.group(2)} is now sky130_ef_sc_hd__fakediode_2")
