#!/usr/bin/env python3
# Deliberate test fault: negative slack after routing
# Plants a deliberate test fault in the last layout stage's log: the fast corner reports a hold slack of
# -0.042 ns, as a routed design with an unfixed hold path would.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/logs/eco.log"
with open(path) as handle:
    text = handle.read()
pattern = r"^([a-z_]+: corner fast setup WNS -?[0-9.]+ hold WNS )-?[0-9.]+$"
text, count = re.subn(pattern, r"\g<1>-0.042", text, flags=re.M)
if count != 1:
    sys.exit(f"fault: {count} fast-corner slack lines in {path}, expected one")
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {path}: fast-corner hold WNS set to -0.042 ns")
