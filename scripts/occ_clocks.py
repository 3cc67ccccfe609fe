#!/usr/bin/env python3
# Clock controller output nets

import argparse
import collections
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


# Find a controller's output mux: its instance, cell and output net
def output_mux(netlist, outputs, prefix):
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
    return mux, cell, driven[0][0]


# Most gates in series in front of a watched leaf; the picks of each class are made up to this many
BENCH_GATES = 2

CLASS_NAMES = {0: "ungated", 1: "behind one gate", 2: "behind two gates"}


def class_name(gates):
    return CLASS_NAMES.get(gates, f"behind {gates} gates")


def plain(name):
    return name.lstrip("\\")


# Pick the leaves to watch among one controller's flops, each as (depth, flop, gate chain, rule)
# Ungated: the deepest and the shallowest. Behind one gate: the deepest. Behind two or more gates in
# series, for each number of gates up to BENCH_GATES: the deepest, and the deepest flop behind the chain that clocks the
# most flops, taken among chains with another first gate than the deepest pick's where there are any,
# else among the other chains. Equal depths go to the last flop name, as before, and equal chains to the
# first chain by gate names.
def pick_leaves(leaves):
    picks = []
    ungated = sorted((depth, name) for depth, name, gates in leaves if not gates)
    picks.append((ungated[-1][0], ungated[-1][1], (), "deepest"))
    picks.append((ungated[0][0], ungated[0][1], (), "shallowest"))
    single = [(depth, name, gates) for depth, name, gates in leaves if len(gates) == 1]
    depth, name, gates = max(single, key=lambda row: (row[0], row[1]))
    picks.append((depth, name, gates, "deepest"))
    for count in sorted({len(gates) for depth, name, gates in leaves if 1 < len(gates) <= BENCH_GATES}):
        rows = [(depth, name, gates) for depth, name, gates in leaves if len(gates) == count]
        deepest = max(rows, key=lambda row: (row[0], row[1]))
        picks.append((deepest[0], deepest[1], deepest[2], "deepest"))
        flops = {}
        for depth, name, gates in rows:
            flops.setdefault(gates, []).append((depth, name))
        others = [gates for gates in flops if gates[0] != deepest[2][0]]
        rule = "most flops, other first gate"
        if not others:
            others = [gates for gates in flops if gates != deepest[2]]
            rule = "most flops, other chain"
        if others:
            chain = min(others, key=lambda gates: (-len(flops[gates]), gates))
            depth, name = max(flops[chain])
            picks.append((depth, name, chain, f"{rule}: {len(flops[chain])} flops"))
    return picks


def main():
    parser = argparse.ArgumentParser(description="Find the output clock net of each clock controller")
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--scope", default="u_dut")
    parser.add_argument("--leaves", action="store_true",
                        help="also pick leaf clock pins: ungated, behind one gate and behind each number of gates in series")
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
    nets = []
    for index, (prefix, signal, clock) in enumerate(CONTROLLERS):
        mux, cell, net = output_mux(netlist, outputs, prefix)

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
        nets.append(net)

    # Count the flops behind each controller by the number of clock gates in series in front of them
    traced = [clock_leaves(netlist, outputs, net) for net in nets]
    counts = [collections.Counter(len(gates) for depth, name, gates in leaves) for leaves in traced]
    classes = sorted(set().union(*counts) | {0, 1})
    picked = []
    for (prefix, signal, clock), leaves, count in zip(CONTROLLERS, traced, counts):
        picks = pick_leaves(leaves) if arguments.leaves and count[0] and count[1] else []
        watched = collections.Counter(len(gates) for depth, name, gates, rule in picks)
        picked.append(picks)
        print(f"occ_clocks: {prefix}: {sum(count.values())} flops: "
              + ", ".join(f"{count[gates]} {class_name(gates)}" for gates in classes)
              + "; leaves watched: " + ", ".join(f"{watched[gates]} {class_name(gates)}" for gates in classes))

    # Pick leaf clock pins behind each mux, in every class of flops that the netlist holds
    leaf_rows = []
    if arguments.leaves:
        failures = []
        for (prefix, signal, clock), leaves, count in zip(CONTROLLERS, traced, counts):
            for gates in classes:
                if not count[gates]:
                    failures.append(f"{prefix} drives no flop {class_name(gates)}, "
                                    f"so the check cannot watch that class there")
            deepest = max(count)
            if deepest > BENCH_GATES:
                chain = next(gates for depth, name, gates in leaves if len(gates) == deepest)
                failures.append(f"{prefix} drives {count[deepest]} flops behind {deepest} gates in series "
                                f"(such as behind {', '.join(plain(gate) for gate in chain)}), "
                                f"but the check picks leaves behind at most {BENCH_GATES}")
        for message in failures:
            print(f"occ_clocks: FAIL: {message}")
        if failures:
            fail(f"{len(failures)} classes of flops under a controller left unwatched")
        for index, ((prefix, signal, clock), leaves, picks) in enumerate(zip(CONTROLLERS, traced, picked)):
            ungated = [depth for depth, name, gates in leaves if not gates]
            print(f"occ_clocks: {prefix}: ungated depth {min(ungated)} to {max(ungated)}")
            for depth, name, gates, rule in picks:
                label = ("gates " + " then ".join(plain(gate) for gate in gates)) if gates else "ungated"
                print(f"occ_clocks: {prefix}: leaf {plain(name)}/CLK, {depth} stages, {class_name(len(gates))} ({rule}), {label}")
                leaf_rows.append((index, [f"{arguments.scope}.{reference(gate)}." for gate in gates],
                                  plain(name), f"{arguments.scope}.{reference(name)}.CLK"))

    # Declare the leaves for the bench, each with the clock and enable pins of the gate nearest it
    # The bench follows one gate a leaf. Behind gates in series that is the last gate, whose clock edges come
    # only through the gates before it, so the edges that it passes are those that every gate of the chain
    # passed, and a gate before it that drops a shift pulse shows as a missing shift pulse at the leaf.
    if leaf_rows:
        count = len(leaf_rows)
        lines.append(f"`define LEAF_CLOCKS {count}")
        lines.append(f"wire [{count - 1}:0] leaf_clock;")
        lines.append(f"wire [{count - 1}:0] leaf_gate_clock;")
        lines.append(f"wire [{count - 1}:0] leaf_gate_enable;")
        lines.append(f"int leaf_controller [{count}] = '{{" + ", ".join(str(row[0]) for row in leaf_rows) + "};")
        lines.append(f"bit leaf_gated [{count}] = '{{" + ", ".join(str(int(bool(row[1]))) for row in leaf_rows) + "};")
        lines.append(f"string leaf_names [{count}] = '{{" + ", ".join(f'"{row[2]}"' for row in leaf_rows) + "};")
        for position, (controller, gate_pins, name, pin) in enumerate(leaf_rows):
            lines.append(f"assign leaf_clock[{position}] = {pin};")
            if gate_pins:
                lines.append(f"assign leaf_gate_clock[{position}] = {gate_pins[-1]}CLK;")
                lines.append(f"assign leaf_gate_enable[{position}] = {gate_pins[-1]}GATE | {gate_pins[-1]}SCE;")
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

        # Refill words that the chain load left unknown
        # The macros are clocked in shift, and a write can take its data from registers near the chain ends
        # before they are loaded. A capture that reads such a word spreads X into the root gate enables.
        # The refill runs in a module of its own, so that the testbench draws the same random numbers.
        lines.append("module macro_refill;")
        lines.append("    initial begin")
        lines.append("        int unknown_words;")
        lines.append("        wait (capture_tb.counting === 1'b1);")
        lines.append("        unknown_words = 0;")
        for name in macros:
            memory = f"{arguments.scope}.{reference(name)}.memory"
            lines.append(f"        foreach ({memory}[word]) if ($isunknown({memory}[word])) begin")
            lines.append(f"            {memory}[word] = $urandom;")
            lines.append("            unknown_words++;")
            lines.append("        end")
        lines.append('        $display("capture: refilled %0d macro words that the chain load wrote with unknown data", unknown_words);')
        lines.append("    end")
        lines.append("endmodule")
        lines.append("macro_refill u_macro_refill ();")
        print(f"occ_clocks: {len(macros)} instances of {arguments.fill} to fill")

    with open(arguments.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"occ_clocks: wrote {arguments.include}")


if __name__ == "__main__":
    main()
