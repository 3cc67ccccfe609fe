#!/usr/bin/env python3
# Wire traffic past the table macro

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="a placed or global-route DEF")
parser.add_argument("--guide", required=True, help="the router's guide file for that DEF")
parser.add_argument("--lef", action="append", required=True, help="cell and macro abstracts, for sizes and pin directions")
parser.add_argument("--congestion", action="append", default=[], help="a congestion report of the global router")
parser.add_argument("--csv", help="write one row per net that has guides in a gap")
parser.add_argument("--table", default="*u_corr_table.*")
parser.add_argument("--rank", type=int, default=12, help="rows of the ranking")
args = parser.parse_args()


def fail(message):
    print(f"gap_traffic: FAIL: {message}")
    sys.exit(1)


def say(message):
    print(f"gap_traffic: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Read the abstracts: block or cell, size and output pins of every master
masters = {}
for path in args.lef:
    macro = pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"block": False, "size": None, "outputs": set(), "inputs": set()}
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            masters[macro]["block"] = words[1] == "BLOCK"
        elif words[0] == "SIZE":
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            masters[macro]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                if masters[macro]["size"] is None:
                    fail(f"{path}:{number}: macro {macro} has no SIZE")
                macro = None
say(f"{len(masters)} masters read from {len(args.lef)} abstracts")

# Read the DEF's header, tracks, vias and sections
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
if not rows:
    fail(f"no ROW lines in {args.def_file}")
core_west = min(int(x) for x, _ in rows) / units
tracks = {}
for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
    tracks[(layer, axis)] = (int(start) / units, int(count), int(step) / units)
grid = {axis: (int(start) / units, int(count), int(step) / units)
        for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)}
if "Y" not in grid:
    fail(f"no GCELLGRID Y line in {args.def_file}")
gcell = grid["Y"][2]


def section(name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {args.def_file}")
    return int(match.group(1)), match.group(2)


# Find the layer boxes of each generated via, centred on its origin
via_shapes = {}
if re.search(r"^VIAS ", text, re.M):
    _, body = section("VIAS")
    for name, rule in re.findall(r"- (\S+)(.*?);", body, re.S):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", rule)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", rule)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", rule)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", rule)
        if not (layers and cut and spacing and enclosure):
            fail(f"via {name} in {args.def_file} is not a generated via")
        grid_rc = re.search(r"\+ ROWCOL (\d+) (\d+)", rule)
        count_rows, count_cols = (int(v) for v in grid_rc.groups()) if grid_rc else (1, 1)
        cut_w, cut_h = int(cut.group(1)), int(cut.group(2))
        array_w = count_cols * cut_w + (count_cols - 1) * int(spacing.group(1))
        array_h = count_rows * cut_h + (count_rows - 1) * int(spacing.group(2))
        enc = [int(v) for v in enclosure.groups()]
        via_shapes[name] = [(layers.group(1), (array_w / 2 + enc[0]) / units, (array_h / 2 + enc[1]) / units),
                            (layers.group(2), (array_w / 2 + enc[2]) / units, (array_h / 2 + enc[3]) / units)]

# Read the components and place each at its centre
declared, body = section("COMPONENTS")
entries = re.findall(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S)
if len(entries) != declared:
    fail(f"read {len(entries)} of the {declared} components that {args.def_file} declares")
cells = {}
unplaced = 0
for name, master, rest in entries:
    if master not in masters:
        fail(f"component {name} has the master {master}, which no abstract holds")
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not place:
        unplaced += 1
        continue
    width, height = masters[master]["size"]
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    cells[name] = (master, x + width / 2, y + height / 2, (x, y, x + width, y + height))
if unplaced:
    fail(f"{unplaced} components of {args.def_file} are not placed")
say(f"{len(cells)} components placed in {args.def_file}")

# Find the table and the first buffer column
blocks = {name: cell[3] for name, cell in cells.items() if masters[cell[0]]["block"]}
tables = [name for name in blocks if fnmatch.fnmatchcase(plain(name), args.table)]
if len(tables) != 1:
    fail(f"{len(tables)} blocks match {args.table}")
table_name = tables[0]
table = blocks[table_name]
beside = [box for name, box in blocks.items()
          if name != table_name and box[0] >= table[2] and box[1] < table[3] and box[3] > table[1]]
if not beside:
    fail("no block stands east of the table within its height")
buffer_west = min(box[0] for box in beside)
south, north = table[1], table[3]
# The west gap starts at the die edge, because the router uses the core margin too
gaps = {"west": (die[0], table[0]), "east": (table[2], buffer_west)}
say(f"table {plain(table_name)} at x {table[0]:.2f} to {table[2]:.2f}, y {south:.2f} to {north:.2f}")
say(f"west gap x {gaps['west'][0]:.2f} to {gaps['west'][1]:.2f} ({gaps['west'][1] - gaps['west'][0]:.2f} um, "
    f"core edge at {core_west:.2f}), east gap x {gaps['east'][0]:.2f} to {gaps['east'][1]:.2f} "
    f"({gaps['east'][1] - gaps['east'][0]:.2f} um)")

# Read the ports
declared, body = section("PINS")
entries = re.findall(r"^\s*- (\S+) \+ NET (\S+)(.*?);", body, re.M | re.S)
if len(entries) != declared:
    fail(f"read {len(entries)} of the {declared} pins that {args.def_file} declares")
ports = {}
for name, net, rest in entries:
    if re.search(r"\+ USE (POWER|GROUND)", rest):
        continue
    direction = re.search(r"\+ DIRECTION (\S+)", rest)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
    if not direction or not place:
        fail(f"pin {name} has no direction or place")
    ports[name] = (direction.group(1), int(place.group(1)) / units, int(place.group(2)) / units)


# Keep the power shapes near the gaps as obstructions, by layer
def near_gaps(x0, y0, x1, y1):
    return y1 > south - gcell and y0 < north + gcell and any(x1 > low and x0 < high for low, high in gaps.values())


obstructions = defaultdict(list)
_, body = section("SPECIALNETS")
for line in body.split("\n"):
    words = line.split()
    if not words or words[0] in ("-", "(", ";") or words[0] == "+" and words[1] != "ROUTED":
        continue
    wire = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
    via = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) (\S+)", line)
    if wire:
        layer, width = wire.group(1), int(wire.group(2)) / units
        x0, y0 = int(wire.group(3)) / units, int(wire.group(4)) / units
        x1 = x0 if wire.group(5) == "*" else int(wire.group(5)) / units
        y1 = y0 if wire.group(6) == "*" else int(wire.group(6)) / units
        half = width / 2
        box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
               max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
        if near_gaps(*box):
            obstructions[layer].append(box)
    elif via:
        if via.group(5) not in via_shapes:
            fail(f"special net via {via.group(5)} is not in the VIAS section")
        x, y = int(via.group(3)) / units, int(via.group(4)) / units
        for layer, half_w, half_h in via_shapes[via.group(5)]:
            box = (x - half_w, y - half_h, x + half_w, y + half_h)
            if near_gaps(*box):
                obstructions[layer].append(box)
    else:
        fail(f"unread special net line: {line.strip()!r}")
say(f"{sum(len(v) for v in obstructions.values())} power shapes near the gaps "
    f"({', '.join(f'{layer} {len(v)}' for layer, v in sorted(obstructions.items()))})")

# Read the nets and their pins
declared, body = section("NETS")
entries = re.findall(r"^\s*- (\S+)(.*?);", body, re.M | re.S)
if len(entries) != declared:
    fail(f"read {len(entries)} of the {declared} nets that {args.def_file} declares")
net_pins = {}
net_clock = set()
cell_nets = defaultdict(dict)
for name, rest in entries:
    head = rest.split("+", 1)[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    net_pins[name] = pins
    if re.search(r"\+ USE CLOCK", rest):
        net_clock.add(name)
    for inst, pin in pins:
        if inst != "PIN":
            cell_nets[inst][pin] = name
say(f"{len(net_pins)} nets read, {len(net_clock)} of them clock nets")

# Classify the pins of every net as driver or load
TRANSPARENT = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)\w*_\d+$")
SCAN_PINS = {"SCD", "SCE"}


def is_driver(inst, pin):
    if inst == "PIN":
        return ports.get(pin, ("",))[0] == "INPUT"
    return pin in masters[cells[inst][0]]["outputs"]


def is_diode(inst, pin):
    return inst != "PIN" and cells[inst][0].startswith("sky130_fd_sc_hd__diode")


net_driver = {}
net_loads = {}
for name, pins in net_pins.items():
    drivers = [p for p in pins if is_driver(*p)]
    net_driver[name] = drivers[0] if len(drivers) == 1 else None
    net_loads[name] = [p for p in pins if not is_driver(*p) and not is_diode(*p)]


def transparent(inst):
    return inst != "PIN" and TRANSPARENT.match(cells[inst][0]) is not None


# Follow buffers and inverters back to the logical driver, and forward to the logical loads
def logical_driver(net):
    seen = set()
    while True:
        driver = net_driver.get(net)
        if driver is None or not transparent(driver[0]) or net in seen:
            return driver, net
        seen.add(net)
        inputs = [n for p, n in cell_nets[driver[0]].items() if p in masters[cells[driver[0]][0]]["inputs"]]
        if len(inputs) != 1:
            return driver, net
        net = inputs[0]


def logical_loads(net):
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in net_loads.get(current, []):
            if transparent(inst):
                stack += [n for p, n in cell_nets[inst].items() if p in masters[cells[inst][0]]["outputs"]]
            else:
                found.append((inst, pin))
    return found


# Name the unit of each cell by its top-level instance
def named_unit(inst):
    name = plain(inst)
    if name.startswith("u_cg_") or name.startswith("ctree_"):
        return "clock tree"
    if "." in name:
        return name.split(".", 1)[0]
    return None


# Fold the bit indices of a register name into a bus name
def register_bus(inst):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", plain(inst)))


# Walk through unnamed logic to the nearest named registers, ports or macros, up to a few levels
def nearest_named(starts, forward, depth=16, limit=20000):
    found = Counter()
    frontier = list(starts)
    seen = set(frontier)
    for _ in range(depth):
        following = []
        for inst in frontier:
            master = masters[cells[inst][0]]
            for pin, net in cell_nets[inst].items():
                if net in net_clock or pin not in (master["outputs"] if forward else master["inputs"]):
                    continue
                ends = net_loads[net] if forward else [net_driver[net]] if net_driver[net] else []
                for other, other_pin in ends:
                    if other == "PIN":
                        found["port " + re.sub(r"\[\d+\]", "[*]", plain(other_pin))] += 1
                    elif "." in plain(other):
                        found[register_bus(other)] += 1
                    elif other not in seen and len(seen) < limit:
                        seen.add(other)
                        following.append(other)
        if found:
            break
        frontier = following
    return found.most_common(1)[0][0] if found else None


def end_unit(inst, pin, forward=True):
    if inst == "PIN":
        return "port"
    if pin in SCAN_PINS:
        return "scan"
    if named_unit(inst):
        return named_unit(inst)
    nearest = nearest_named([inst], forward)
    if nearest is None:
        return "unknown"
    return "port" if nearest.startswith("port ") else named_unit(nearest)


def position(inst, pin):
    if inst == "PIN":
        return ports[pin][1], ports[pin][2]
    return cells[inst][1], cells[inst][2]


def side(x, y):
    if y > north:
        return "north"
    if y < south:
        return "south"
    if x < table[0]:
        return "west"
    if x > buffer_west:
        return "east"
    return "gap"


def bus_name(inst, pin, sinks):
    if inst == "PIN":
        return re.sub(r"\[\d+\]", "[*]", plain(pin))
    if masters[cells[inst][0]]["block"]:
        return f"{plain(inst)}/{re.sub(r'[0-9]+', '*', pin)}"
    if "." in plain(inst):
        return register_bus(inst)

    # Name unnamed logic by the registers before and after it
    start = nearest_named([inst], forward=False)
    named_sinks = Counter("port " + re.sub(r"\[\d+\]", "[*]", plain(p)) if i == "PIN" else register_bus(i)
                          for i, p in sinks if i == "PIN" or "." in plain(i))
    end = named_sinks.most_common(1)[0][0] if named_sinks else nearest_named([i for i, _ in sinks if i != "PIN"], forward=True)
    return f"{start or 'logic'} > {end or 'logic'}"


# Read the guides that touch the gaps
guides = defaultdict(list)
guide_nets = 0
with open(args.guide) as handle:
    net = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 5 and net is not None:
            x0, y0, x1, y1 = (int(v) / units for v in words[:4])
            if near_gaps(x0, y0, x1, y1):
                guides[net].append((x0, y0, x1, y1, words[4]))
        elif words == ["("]:
            if net is None:
                fail(f"{args.guide}:{number}: a box list without a net")
        elif words == [")"]:
            net = None
        elif len(words) == 1 and net is None:
            net = words[0]
            guide_nets += 1
            if net not in net_pins:
                fail(f"{args.guide}:{number}: net {net} is not in {args.def_file}")
        else:
            fail(f"{args.guide}:{number}: unread line {line.strip()!r}")
say(f"{guide_nets} nets in {args.guide}, {len(guides)} with guides near the gaps")


# Merge the spans of a net's guides along the gap
def merged(intervals):
    spans = []
    for low, high in sorted(intervals):
        if spans and low <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], high)
        else:
            spans.append([low, high])
    return spans


def in_gap(inst, gap):
    if inst == "PIN":
        return False
    _, x, y, _ = cells[inst]
    return gaps[gap][0] < x < gaps[gap][1] and south < y < north


# Sort the nets of each gap: those that pass it, those that run from one end to a cell placed in it, those
# that stay between its cells, and those that only enter its mouth and turn back
CLASSES = ("pass", "end at gap cell", "local", "mouth only")
classes = {gap: defaultdict(list) for gap in gaps}
gap_cells = {gap: sum(in_gap(inst, gap) for inst in cells) for gap in gaps}
for net, boxes in guides.items():
    for gap, (low, high) in gaps.items():
        inside = [b for b in boxes if b[2] > low and b[0] < high]
        if not any(min(b[3], north) - max(b[1], south) >= gcell / 2 for b in inside):
            continue
        spans = merged([(b[1], b[3]) for b in inside])
        reach_south = any(a <= south < b for a, b in spans)
        reach_north = any(a < north <= b for a, b in spans)
        if any(a <= south and b >= north for a, b in spans):
            kind = "pass"
        elif any(in_gap(inst, gap) for inst, _ in net_pins[net]):
            kind = "end at gap cell" if reach_south or reach_north else "local"
        else:
            kind = "mouth only"
        classes[gap][kind].append(net)

# Describe each net that carries a signal along a gap, by its logical driver and the loads of its buffer tree
records = {}
for gap in gaps:
    for net in classes[gap]["pass"] + classes[gap]["end at gap cell"]:
        if net_driver[net] is None:
            fail(f"net {plain(net)} in the {gap} gap has {sum(is_driver(*p) for p in net_pins[net])} drivers")
        source, source_net = logical_driver(net)
        sinks = logical_loads(source_net)
        driver_unit = "clock tree" if net in net_clock or source_net in net_clock else end_unit(*source, forward=False)
        if driver_unit == "port" and sinks and all(pin in SCAN_PINS for _, pin in sinks):
            driver_unit = "scan"
        source_side = side(*position(*source))
        sink_sides = defaultdict(list)
        for sink in sinks:
            sink_sides[side(*position(*sink))].append(sink)
        opposite = {"north": ["south"], "south": ["north"]}.get(source_side, ["north", "south"])
        far = [s for s in opposite if s in sink_sides] or [s for s in ("east", "gap", "west") if s in sink_sides
                                                             and s != source_side] or [source_side]
        far_sinks = [sink for s in far for sink in sink_sides.get(s, [])] or sinks
        # Name the loads across the table, leaving out scan inputs unless they are all there is
        far_units = {end_unit(*sink) for sink in far_sinks}
        load_units = tuple(sorted(far_units - {"scan"} or far_units)) or ("none",)
        records[(gap, net)] = {
            "class": "pass" if net in classes[gap]["pass"] else "end at gap cell",
            "logical": source_net,
            "driver_unit": driver_unit, "load_units": load_units,
            "direction": f"{source_side} to {'+'.join(far)}",
            "bus": "clock" if driver_unit == "clock tree" else bus_name(*source, far_sinks),
            "source": position(*source),
            "sinks": [position(*s) for s in far_sinks],
            "layers": sorted({b[4] for b in guides[net] if b[2] > gaps[gap][0] and b[0] < gaps[gap][1]}),
        }


def units_text(units_tuple):
    return " + ".join(units_tuple)


def print_table(title, header, rows_out):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows_out) for i in range(len(header))]
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    print("  ".join("-" * w for w in widths))
    for row in rows_out:
        print("  ".join(str(c).rjust(w) if isinstance(c, int) else str(c).ljust(w) for c, w in zip(row, widths)).rstrip())


# Merge the physical nets of each buffer tree into one signal per gap
signals = defaultdict(dict)
for (gap, net), record in records.items():
    kept = signals[gap].setdefault(record["logical"], dict(record, nets=0, through=False))
    kept["nets"] += 1
    kept["through"] |= record["class"] != "pass"

# Count the nets and signals of each gap
summary = []
for gap in gaps:
    along = list(signals[gap].values())
    summary.append([gap, f"{gaps[gap][1] - gaps[gap][0]:.2f}", gap_cells[gap]]
                   + [len(classes[gap][kind]) for kind in CLASSES]
                   + [len(along), sum(r["direction"] == "north to south" for r in along),
                      sum(r["direction"] == "south to north" for r in along)])
print_table("Nets with guides in the gaps over the table's height, and the signals that run along them",
            ["Gap", "Width um", "Cells in gap", "Pass", "End at gap cell", "Local", "Mouth only",
             "Signals", "N to S", "S to N"], summary)
print("A signal is the buffer tree of one logical driver. It runs along the gap in one net that passes, or in")
print("nets that end at cells placed in the gap. Unnamed logic takes the unit of the nearest registers before it")
print("(as a driver) or after it (as a load).")

# Group the signals by unit pair and direction
for gap in gaps:
    flows = defaultdict(list)
    for record in signals[gap].values():
        flows[(record["driver_unit"], record["load_units"], record["direction"])].append(record)
    rows_out = []
    for key in sorted(flows, key=lambda k: (-len(flows[k]), k)):
        buses = Counter(r["bus"] for r in flows[key])
        shown = ", ".join(f"{b} {c}" for b, c in buses.most_common(3))
        if len(buses) > 3:
            shown += f", {len(buses) - 3} more"
        rows_out.append([key[0], units_text(key[1]), key[2], len(flows[key]),
                         sum(r["through"] for r in flows[key]), shown])
    print_table(f"Signals along the {gap} gap, by unit pair and direction",
                ["Driver unit", "Load units", "Direction", "Signals", "Via gap cells", "Buses (logical driver, signals)"],
                rows_out)


# Find the tracks of a vertical run on a layer that the gap holds at a cut, and those that power shapes take
def track_slots(layer, low, high):
    if (layer, "X") not in tracks:
        fail(f"no vertical tracks of {layer} in the DEF")
    start, count, step = tracks[(layer, "X")]
    return [start + i * step for i in range(count) if start + i * step - step / 2 >= low and start + i * step + step / 2 <= high], step


def blocked(layer, slots, step, cut):
    lost = 0
    for x in slots:
        if any(b[0] < x + step / 2 and b[2] > x - step / 2 and b[1] < cut + gcell / 2 and b[3] > cut - gcell / 2
               for b in obstructions.get(layer, [])):
            lost += 1
    return lost


first_cut = grid["Y"][0]
cuts = [first_cut + i * gcell for i in range(grid["Y"][1] + 1) if south < first_cut + i * gcell < north]
layer_groups = [["met1"], ["met2"], ["met3"], ["met4"], ["met2", "met4"]]
track_rows = []
for gap, (low, high) in gaps.items():
    for group in layer_groups:
        worst = None
        peak = 0
        for cut in cuts:
            demand = supply = 0
            for layer in group:
                slots, step = track_slots(layer, low, high)
                demand += len({(net, b[0]) for net, boxes in guides.items() for b in boxes
                               if b[4] == layer and b[2] > low and b[0] < high and b[1] < cut < b[3]})
                supply += len(slots) - blocked(layer, slots, step, cut)
            peak = max(peak, demand)
            if worst is None or (demand - supply, demand) > (worst[1] - worst[2], worst[1]):
                worst = (cut, demand, supply)
        cut, demand, supply = worst
        total = sum(len(track_slots(layer, low, high)[0]) for layer in group)
        track_rows.append([gap, " + ".join(group), total, total - supply, supply, demand, f"{cut:.1f}",
                           f"{100 * demand / supply:.0f}%" if supply else "-", peak])
print_table(f"Vertical tracks of the gaps at {len(cuts)} cuts (gcell edges from y {cuts[0]:.1f} to {cuts[-1]:.1f})",
            ["Gap", "Layer", "Tracks", "Lost to power", "Supply", "Demand", "Worst cut y", "Use", "Peak demand"],
            track_rows)
print("Demand counts the guide boxes of each layer that cross the cut. A track is lost where a power shape of the")
print("layer lies within its pitch and within half a gcell of the cut. Tracks on met1 and met3 run across their")
print("preferred direction.")

# Show what the global router reported for gcells in the gaps
for path in args.congestion:
    found = []
    entry = {}
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stripped:
            continue
        kind = re.match(r"violation type: (\S+) congestion$", stripped)
        usage = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", stripped)
        box = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", stripped)
        if kind:
            entry = {"direction": kind.group(1)}
        elif stripped.startswith("srcs:"):
            entry["nets"] = len(stripped.split()) - 1
        elif usage:
            entry.update(capacity=int(usage.group(1)), usage=int(usage.group(2)))
        elif box:
            x0, y0, x1, y1 = (float(v) for v in box.groups()[:4])
            for gap, (low, high) in gaps.items():
                if x1 > low and x0 < high and y1 > south - gcell and y0 < north + gcell:
                    where = "mouth" if y1 <= south or y0 >= north else "gap"
                    found.append([gap, where, entry["direction"], f"{x0:.1f} {y0:.1f} to {x1:.1f} {y1:.1f}",
                                  entry["capacity"], entry["usage"]])
        else:
            fail(f"{path}:{number}: unread line {stripped!r}")
    if found:
        print_table(f"Crowded gcells of {path} in the gaps or their mouths",
                    ["Gap", "Where", "Direction", "Gcell um", "Capacity", "Usage"], found)
    else:
        print(f"\n{path} lists no crowded gcell in the gaps or their mouths.")


# Rank the unit-pair flows through both gaps
def centroid(points):
    if not points:
        return "-"
    return f"({sum(p[0] for p in points) / len(points):.0f}, {sum(p[1] for p in points) / len(points):.0f})"


ranked = defaultdict(list)
for gap in gaps:
    for record in signals[gap].values():
        ranked[(record["driver_unit"], record["load_units"], record["direction"])].append((gap, record))
rows_out = []
for key in sorted(ranked, key=lambda k: (-len(ranked[k]), k))[:args.rank]:
    members = ranked[key]
    per_gap = Counter(gap for gap, _ in members)
    buses = Counter(r["bus"] for _, r in members)
    rows_out.append([len(rows_out) + 1, key[0], units_text(key[1]), key[2], len(members),
                     " ".join(f"{g} {c}" for g, c in sorted(per_gap.items())),
                     centroid([r["source"] for _, r in members]),
                     centroid([p for _, r in members for p in r["sinks"]]),
                     buses.most_common(1)[0][0]])
print_table("Largest flows past the table (centroids in um, of the loads on the far side of the table)",
            ["Rank", "Driver unit", "Load units", "Direction", "Signals", "By gap", "Driver centroid",
             "Load centroid", "Main bus"], rows_out)

# Write one row per net
if args.csv:
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gap", "net", "class", "logical_net", "driver_unit", "load_units", "direction", "bus", "layers",
                         "driver_x", "driver_y", "load_x", "load_y"])
        for (gap, net), r in sorted(records.items()):
            sinks = r["sinks"] or [(float("nan"), float("nan"))]
            writer.writerow([gap, plain(net), r["class"], plain(r["logical"]), r["driver_unit"], " ".join(r["load_units"]), r["direction"],
                             r["bus"], " ".join(r["layers"]), f"{r['source'][0]:.2f}", f"{r['source'][1]:.2f}",
                             f"{sum(p[0] for p in sinks) / len(sinks):.2f}", f"{sum(p[1] for p in sinks) / len(sinks):.2f}"])
    say(f"{len(records)} nets written to {args.csv}")
say(f"done: {sum(len(v) for v in signals.values())} signals along the gaps, "
    f"{sum(len(classes[gap]['pass']) for gap in gaps)} nets that pass")
