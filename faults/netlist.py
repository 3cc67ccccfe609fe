# Netlist editing for test faults

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from scan_chains import Netlist, Tracer, read_outputs  # noqa: E402

MODELS = [os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"),
          "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]


# Read a netlist with its tracer
def trace(path):
    netlist = Netlist(path)
    return netlist, Tracer(netlist, read_outputs(MODELS))


# Write a net as the netlist does, with the space that ends an escaped name
def written(net):
    return net + " " if net.startswith("\\") else net


# Find the statement of one instance: start and end offsets in the text
def statement(text, instance):
    found = re.search(r"^\s*\S+\s+" + re.escape(written(instance)) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"fault: instance {instance} not found")
    return found.start(), text.index(";", found.end())


# Connect one pin of an instance to another net
def connect(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({written(net)})", text[start:end])
    if count != 1:
        sys.exit(f"fault: pin {pin} of {instance} not found")
    return text[:start] + body + text[end:]


# Remove one pin of an instance
def disconnect(text, instance, pin):
    start, end = statement(text, instance)
    body, count = re.subn(r",?\s*\." + pin + r"\([^()]*\)", "", text[start:end])
    if count != 1:
        sys.exit(f"fault: pin {pin} of {instance} not found")
    return text[:start] + body.replace("(,", "(", 1) + text[end:]


# Change the cell of an instance
def change_cell(text, instance, cell):
    start, end = statement(text, instance)
    body = re.sub(r"^(\s*)\S+", lambda found: found.group(1) + cell, text[start:end], count=1)
    return text[:start] + body + text[end:]
