#!/usr/bin/env python3
# Clock controller output nets

import argparse
import re
import sys

from scan_chains import BUFFERS, INVERTERS, Netlist, TraceError, Tracer, read_outputs

CONTROLLERS = (("u_occ_core", "occ_core_clock", "clk_core"), ("u_occ_smp", "occ_smp_clock", "clk_smp"))


def fail(message):
    print(f"occ_clocks: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Write a net name as a hierarchical reference, escaped where needed
def reference(net):
    return net + " " if net.startswith("\\") else net


# Find the rising-edge flop clock pins behind a net, through buffers, inverters and clock gates
def clock_leaves(netlist, outputs, root):
    loads = {}
    for name, cell in netlist.cells.items():
        for pin, nets in netlist.pins[name].items():
            if pin not in outputs[cell]:
                for net in nets:
                    loads.setdefault(netlist.aliases.get(net, net), []).append((name, pin))
    leaves = []
    queue = [(root, 0, 0, ())]
    seen = set()
    while queue:
        net, depth, inverted, gate = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = netlist.cells[name]
            driven = [nets[0] for output, nets in netlist.pins[name].items() if output in outputs[cell] and nets]
            if BUFFERS.search(cell) and pin == "A" and driven:
                queue.append((driven[0], depth + 1, inverted, gate))
            elif INVERTERS.search(cell) and pin == "A" and driven:
                queue.append((driven[0], depth + 1, inverted ^ 1, gate))
            elif re.search(r"__sdlclkp_\d+$", cell) and pin == "CLK" and driven:
                queue.append((driven[0], depth + 1, inverted, gate + (name,)))
            elif pin == "CLK" and re.search(r"__(s|se|e)?df\w*_\d+$", cell) and not inverted:
                leaves.append((depth, name, gate))
    return leaves


def main():
    parser = argparse.ArgumentParser(description="Find the output clock net of each clock controller")
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--scope", default="u_dut")
    parser.add_argument("--leaves", action="store_true",
                        help="also pick leaf clock pins: the deepest and shallowest ungated and the deepest gated flop")
    parser.add_argument("--fill", metavar="MODEL",
                        help="also write a task that fills the memory of every instance of this macro model")
    arguments = parser.parse_args()

    try:
        outputs = read_outputs(arguments.models)
        netlist = Netlist(arguments.netlist)
        tracer = Tracer(netlist, outputs)
    except (OSError, TraceError) as error:
        fail(str(error))

    lines = []
    leaf_rows = []
    for index, (prefix, signal, clock) in enumerate(CONTROLLERS):
        # Find the controller's output mux
        muxes = [name for name, cell in netlist.cells.items()
                 if name.lstrip("\\").startswith(prefix) and re.search(r"__mux2_\d+$", cell)]
        if len(muxes) > 1:
            muxes = [name for name in muxes if "clock_mux" in name]
        if len(muxes) != 1:
            fail(f"{len(muxes)} output muxes found for {prefix}, expected one")
        mux = muxes[0]
        cell = netlist.cells[mux]
        driven = [nets for pin, nets in netlist.pins[mux].items() if pin in outputs[cell]]
        if len(driven) != 1 or len(driven[0]) != 1:
            fail(f"output of {mux.lstrip(chr(92))} is not one net")
        net = driven[0][0]

        # Check that one input comes from scan_clk and the other from the controller's functional clock
        sources = {}
        for pin in ("A0", "A1"):
            try:
                kind, name, inverted = tracer.source(tracer.single(mux, pin))
            except TraceError as error:
                fail(str(error))
            if kind == "port":
                sources[pin] = name
            elif re.search(r"__sdlclkp_\d+$", netlist.cells.get(kind, "")):
                gate_kind, gate_name, gate_inverted = tracer.source(tracer.single(kind, "CLK"))
                sources[pin] = f"gate {kind.lstrip(chr(92))} on {gate_name}"
                if gate_kind != "port" or gate_name != clock or gate_inverted:
                    fail(f"gate {kind.lstrip(chr(92))} before {prefix} is not clocked by {clock}")
            else:
                sources[pin] = netlist.cells.get(kind, kind)
        if not sources.get("A0", "").startswith("gate"):
            fail(f"input A0 of {mux.lstrip(chr(92))} does not come from a clock gate but from {sources.get('A0')}")
        if sources.get("A1") != "scan_clk":
            fail(f"input A1 of {mux.lstrip(chr(92))} does not come from scan_clk but from {sources.get('A1')}")
        print(f"occ_clocks: {prefix}: mux {mux.lstrip(chr(92))} ({cell}) drives net {net.lstrip(chr(92))}, "
              f"A0 from {sources['A0']}, A1 from {sources['A1']}")
        lines.append(f"assign {signal} = {arguments.scope}.{reference(net)};")

        # Pick leaf clock pins behind the mux
        if arguments.leaves:
            leaves = clock_leaves(netlist, outputs, net)
            # The bench follows the enable of one gate a leaf, so a flop behind a root gate and a leaf gate
            # in series is left out of the picks
            ungated = sorted((depth, name) for depth, name, gates in leaves if not gates)
            gated = sorted((depth, name, gates[0]) for depth, name, gates in leaves if len(gates) == 1)
            behind_two = sum(1 for depth, name, gates in leaves if len(gates) > 1)
            if not ungated or not gated:
                fail(f"{prefix} drives {len(ungated)} ungated and {len(gated)} singly gated flops, expected both")
            deepest = max(depth for depth, name in ungated)
            picks = [(ungated[-1][0], ungated[-1][1], None), (ungated[0][0], ungated[0][1], None),
                     max(gated, key=lambda row: (row[0], row[1]))]
            print(f"occ_clocks: {prefix}: {len(ungated)} ungated, {len(gated)} singly gated and {behind_two} doubly gated flops, "
                  f"ungated depth {ungated[0][0]} to {deepest}")
            for depth, name, gate in picks:
                label = f"gate {gate.lstrip(chr(92))}" if gate else "ungated"
                print(f"occ_clocks: {prefix}: leaf {name.lstrip(chr(92))}/CLK, {depth} stages, {label}")
                gate_pin = f"{arguments.scope}.{reference(gate)}." if gate else None
                leaf_rows.append((index, gate_pin, name.lstrip(chr(92)), f"{arguments.scope}.{reference(name)}.CLK"))

    # Declare the leaves for the bench, each with the clock and enable pins of its root gate
    if leaf_rows:
        count = len(leaf_rows)
        lines.append(f"`define LEAF_CLOCKS {count}")
        lines.append(f"wire [{count - 1}:0] leaf_clock;")
        lines.append(f"wire [{count - 1}:0] leaf_gate_clock;")
        lines.append(f"wire [{count - 1}:0] leaf_gate_enable;")
        lines.append(f"int leaf_controller [{count}] = '{{" + ", ".join(str(row[0]) for row in leaf_rows) + "};")
        lines.append(f"bit leaf_gated [{count}] = '{{" + ", ".join(str(int(row[1] is not None)) for row in leaf_rows) + "};")
        lines.append(f"string leaf_names [{count}] = '{{" + ", ".join(f'"{row[2]}"' for row in leaf_rows) + "};")
        for position, (controller, gate_pin, name, pin) in enumerate(leaf_rows):
            lines.append(f"assign leaf_clock[{position}] = {pin};")
            if gate_pin:
                lines.append(f"assign leaf_gate_clock[{position}] = {gate_pin}CLK;")
                lines.append(f"assign leaf_gate_enable[{position}] = {gate_pin}GATE | {gate_pin}SCE;")
            else:
                lines.append(f"assign leaf_gate_clock[{position}] = 1'b0;")
                lines.append(f"assign leaf_gate_enable[{position}] = 1'b1;")

    # Fill the macros with random words, since reads of unwritten words spread X into the root gate enables
    if arguments.fill:
        macros = sorted(name for name, cell in netlist.cells.items() if cell == arguments.fill)
        if not macros:
            fail(f"no instance of {arguments.fill} in {arguments.netlist}")
        lines.append("`define FILL_MACROS")
        lines.append("task automatic fill_macros();")
        for name in macros:
            memory = f"{arguments.scope}.{reference(name)}.memory"
            lines.append(f"    foreach ({memory}[word]) {memory}[word] = $urandom;")
        lines.append("endtask")
        print(f"occ_clocks: {len(macros)} instances of {arguments.fill} to fill")

    with open(arguments.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"occ_clocks: wrote {arguments.include}")


if __name__ == "__main__":
    main()
