#!/usr/bin/env python3
# Spare cell groups of a layout

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True,
                    help="a cell or macro LEF, given once for each, so that every master of the DEF is found")
parser.add_argument("--spec", required=True, help="the specification, whose spare cell table and reach are read")
args = parser.parse_args()


def fail(message):
    print(f"spare_cells: FAIL: {message}")
    sys.exit(1)


# Read the spare cell table, the reach and the masters left out of the function
def read_spec(path):
    lines = open(path).read().split("\n")
    try:
        start = lines.index("Spare cells")
    except ValueError:
        fail(f"no section 'Spare cells' in {path}")
    underlined = (n for n in range(start + 2, len(lines) - 1)
                  if lines[n + 1] and len(lines[n + 1]) == len(lines[n]) and set(lines[n + 1]) <= set("=-~^"))
    end = next(underlined, len(lines))
    section = lines[start + 2:end]
    table = next((n for n, line in enumerate(section) if line.startswith(".. list-table::")), None)
    if table is None:
        fail(f"the section 'Spare cells' of {path} has no list-table")
    cells = []
    stop = len(section)
    for n, line in enumerate(section[table + 1:], table + 1):
        if line.startswith("   :") or line.strip() == "":
            if cells and line.strip() == "":
                stop = n
                break
            continue
        row = re.match(r"   \* - (.*)$", line)
        cell = re.match(r"     - (.*)$", line)
        if row:
            cells.append([row.group(1).strip()])
        elif cell and cells:
            cells[-1].append(cell.group(1).strip())
        else:
            fail(f"unread line in the spare cell table of {path}: {line!r}")
    if len(cells) < 2 or cells[0] != ["Kind", "Master", "Per group"]:
        fail(f"the spare cell table of {path} has no header row Kind, Master, Per group")
    mix = {}
    for row in cells[1:]:
        master = re.fullmatch(r"``(\S+)``", row[1]) if len(row) == 3 else None
        if not master or not re.fullmatch(r"[a-z0-9]+", row[0]) or not row[2].isdigit() or int(row[2]) < 1:
            fail(f"spare cell row {row} is not a kind, a master and a count")
        if row[0] in mix:
            fail(f"the spare cell table of {path} gives the kind {row[0]} twice")
        mix[row[0]] = (master.group(1), int(row[2]))
    if mix.get("tie", (None, 0))[1] != 1:
        fail(f"the spare cell table of {path} has no row for exactly one tie cell")
    prose = " ".join(section[:table] + section[stop:])
    reach = re.findall(r"within (\d+(?:\.\d+)?) um", prose)
    if len(reach) != 1:
        fail(f"the section 'Spare cells' of {path} gives {len(reach)} reaches ('within N um'), not one")
    left_out = [literal for literal in re.findall(r"``([^`]+)``", prose) if "*" in literal]
    if not left_out:
        fail(f"the section 'Spare cells' of {path} names no masters to leave out")
    return mix, float(reach[0]), left_out


mix, reach, left_out = read_spec(args.spec)
tie_master = mix["tie"][0]
print(f"spare_cells: {len(mix)} kinds, {sum(count for _, count in mix.values())} cells a group and a reach of "
      f"{reach:g} um read from {args.spec}")
print(f"spare_cells: masters left out of the function: {', '.join(left_out)}")


# Read each master's class, size and pins
def read_lef(path, masters):
    name = master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            master = masters[name] = {"class": "", "size": None, "pins": {}}
        elif master is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = master = None
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            master["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            master["pins"][pin]["use"] = words[1].rstrip(";")
        elif words[0] == "CLASS" and not pin:
            master["class"] = words[1].rstrip(";")
        elif words[0] == "SIZE" and not pin:
            master["size"] = (float(words[1]), float(words[3]))


masters = {}
for path in args.lef:
    before = len(masters)
    read_lef(path, masters)
    print(f"spare_cells: {len(masters) - before} masters read from {path}")
for kind, (master, _) in mix.items():
    if master not in masters:
        fail(f"the table's master {master} for {kind} is in no LEF")

# Read the components of the layout
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    start = text.find(f"\n{name} ")
    if start < 0:
        fail(f"no {name} section in {args.def_file}")
    end = text.find(f"\nEND {name}", start)
    if end < 0:
        fail(f"the {name} section of {args.def_file} has no end")
    body = text[start:end]
    return int(re.match(rf"\n{name} (\d+) ;", body).group(1)), body


declared, body = section("COMPONENTS")
components = {}
for found in re.finditer(r"\n\s*- (\S+) (\S+)([^;]*);", body):
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", found.group(3))
    components[found.group(1)] = (found.group(2), place and (int(place.group(1)), int(place.group(2)), place.group(3)))
if len(components) != declared:
    fail(f"read {len(components)} of the {declared} components that {args.def_file} declares")
unknown = sorted({master for master, _ in components.values() if master not in masters})
if unknown:
    fail(f"{len(unknown)} masters of {args.def_file} are in no LEF given, such as {', '.join(unknown[:3])}")


# Find a placed cell's centre in microns
def centre(master, place):
    x, y, orient = place
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# Sort the standard cells into spares, cells of the function and the rest
spares = {}
function = {}
others = Counter()
for name, (master, place) in components.items():
    if not masters[master]["class"].startswith("CORE"):
        others["macros"] += 1
    elif name.startswith("spare_"):
        spares[name] = (master, place)
    elif any(fnmatch.fnmatchcase(master, pattern) for pattern in left_out):
        others["taps, fill, decap and diodes"] += 1
    else:
        function[name] = (master, place)
standard_cells = len(spares) + len(function) + others["taps, fill, decap and diodes"]
print(f"spare_cells: {len(components):,} components in {args.def_file}: {len(function):,} cells of the function, "
      f"{len(spares):,} spare cells, " + ", ".join(f"{count:,} {what}" for what, count in sorted(others.items())))

# Read the nets and the direction of each port
declared, body = section("NETS")
net_pins = {}
pin_net = {}
for found in re.finditer(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", body):
    pins = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
    net_pins[found.group(1)] = pins
    for pin in pins:
        pin_net[pin] = found.group(1)
if len(net_pins) != declared:
    fail(f"read {len(net_pins)} of the {declared} nets that {args.def_file} declares")
_, body = section("PINS")
port_direction = dict(re.findall(r"\n\s*- (\S+) \+ NET \S+[^;]*?\+ DIRECTION (\S+)", body))
print(f"spare_cells: {len(net_pins):,} nets and {len(port_direction)} port directions read")


def direction(pin):
    component, name = pin
    if component == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port_direction.get(name), "INOUT")
    if component not in components:
        return None
    return masters[components[component][0]]["pins"].get(name, {}).get("direction")


def drivers(net):
    return [pin for pin in net_pins[net] if direction(pin) in ("OUTPUT", "INOUT")]


def show(pin):
    return f"{pin[0]} {pin[1]}"


# Gather the groups from the spare cell names
problems = defaultdict(list)
groups = defaultdict(dict)
for name, (master, place) in sorted(spares.items()):
    named = re.fullmatch(r"spare_g(\d{3})_(tie|([a-z0-9]+)_(\d+))", name)
    if not named:
        problems["names"].append(f"{name} ({master}) is not named spare_gNNN_<kind>_<k> or spare_gNNN_tie")
        continue
    groups[named.group(1)][named.group(2)] = name
    if not place:
        problems["unplaced"].append(f"{name} is unplaced")
print(f"spare_cells: {len(groups)} groups, {len(spares):,} spare cells")
if not groups:
    fail(f"no spare cell groups in {args.def_file}")

# Compare each group's mix with the table
wanted = {"tie": mix["tie"][0]}
for kind, (master, count) in mix.items():
    if kind != "tie":
        wanted.update({f"{kind}_{k}": master for k in range(count)})
for number, members in sorted(groups.items()):
    differences = [f"lacks {cell}" for cell in wanted if cell not in members]
    differences += [f"has {cell} beyond the table" for cell in members if cell not in wanted]
    differences += [f"has {cell} as {spares[members[cell]][0]}, not {wanted[cell]}" for cell in members
                    if cell in wanted and spares[members[cell]][0] != wanted[cell]]
    if differences:
        problems["mix"].append(f"spare_g{number} " + ", ".join(differences))

# Hold each spare pin to the tie rules
for number, members in sorted(groups.items()):
    tie_net = f"spare_g{number}_lo"
    tie_pin = (f"spare_g{number}_tie", "LO")
    group_pins = {tie_pin}
    for name in members.values():
        master = spares[name][0]
        for pin_name, info in sorted(masters[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            pin = (name, pin_name)
            net = pin_net.get(pin)
            way = direction(pin)
            if pin == tie_pin:
                if net != tie_net:
                    problems["group tie"].append(f"{show(pin)} drives {net or 'no net'}, not {tie_net}")
            elif way == "INPUT":
                group_pins.add(pin)
                sources = drivers(net) if net else []
                if not net:
                    problems["untied"].append(f"{show(pin)} is unconnected")
                elif len(sources) != 1 or components.get(sources[0][0], ("",))[0] != tie_master:
                    problems["untied"].append(f"{show(pin)} is on net {net}, driven by "
                                              f"{', '.join(map(show, sources)) or 'nothing'}")
                elif net != tie_net or sources[0] != tie_pin:
                    problems["group tie"].append(f"{show(pin)} is on net {net} from {show(sources[0])}, "
                                                 f"not on {tie_net} from {show(tie_pin)}")
            elif way in ("OUTPUT", "INOUT"):
                if net and len(net_pins[net]) > 1:
                    loads = [show(other) for other in net_pins[net] if other != pin]
                    problems["outputs"].append(f"{show(pin)} drives net {net} with {len(loads)} other pins, "
                                               f"such as {loads[0]}")
            else:
                problems["directions"].append(f"{show(pin)} has no direction in the LEF")
    strays = [show(pin) for pin in net_pins.get(tie_net, []) if pin not in group_pins]
    if strays:
        problems["strays"].append(f"{tie_net} reaches {len(strays)} pins outside its group, such as {strays[0]}")

# Find each group's centre
centres = []
for number, members in sorted(groups.items()):
    placed = [centre(*spares[name]) for name in members.values() if spares[name][1]]
    if placed:
        centres.append((sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed)))
if not centres:
    fail(f"no spare cell group of {args.def_file} is placed")

# Measure each cell of the function to its nearest group
farthest = (0.0, None, None)
outside = []
unplaced = 0
for name, (master, place) in function.items():
    if not place:
        unplaced += 1
        continue
    x, y = centre(master, place)
    distance = min(math.hypot(x - gx, y - gy) for gx, gy in centres)
    if distance > farthest[0]:
        farthest = (distance, (x, y), name)
    if distance > reach:
        outside.append((x, y, distance, name))
if unplaced:
    problems["function unplaced"].append(f"{unplaced} cells of the function are unplaced, so their reach is unknown")
print(f"spare_cells: {len(function) - unplaced:,} cells of the function measured to {len(centres)} group centres, "
      f"the farthest {farthest[0]:.1f} um away")


# Cluster the cells out of reach into areas of touching squares
# The squares are a third of the reach, so that the holes between groups on a lattice a little too wide stay apart.
def areas(cells):
    side = reach / 3
    squares = defaultdict(list)
    for cell in cells:
        squares[(int(cell[0] // side), int(cell[1] // side))].append(cell)
    seen = set()
    found = []
    for square in squares:
        if square in seen:
            continue
        seen.add(square)
        queue = [square]
        members = []
        while queue:
            sx, sy = queue.pop()
            members += squares[(sx, sy)]
            for near in ((sx + dx, sy + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                if near in squares and near not in seen:
                    seen.add(near)
                    queue.append(near)
        found.append(members)
    return sorted(found, key=len, reverse=True)


if outside:
    worst = max(outside, key=lambda cell: cell[2])
    clusters = areas(outside)
    problems["reach"].append(f"{len(outside):,} cells of the function lie farther than {reach:g} um from every group, "
                             f"the farthest {worst[2]:.1f} um at ({worst[0]:.1f}, {worst[1]:.1f}) um ({worst[3]}), "
                             f"in {len(clusters)} areas")
    for members in clusters[:5]:
        owners = Counter(name.split(".")[0] for _, _, _, name in members if "." in name)
        top = ", ".join(f"{unit} {count:,}" for unit, count in owners.most_common(3)) or "none"
        problems["reach"].append(
            f"  {len(members):,} cells in ({min(c[0] for c in members):.0f}, {min(c[1] for c in members):.0f}) to "
            f"({max(c[0] for c in members):.0f}, {max(c[1] for c in members):.0f}) um, up to "
            f"{max(c[2] for c in members):.1f} um from a group, named units {top}")
    if len(clusters) > 5:
        rest = sum(len(members) for members in clusters[5:])
        problems["reach"].append(f"  {rest:,} cells in {len(clusters) - 5} smaller areas")

# Report each kind of problem with its first few cases
DETAILS = 10
HEADLINES = {
    "names": "spare cells are misnamed",
    "unplaced": "spare cells are unplaced",
    "mix": "groups differ from the table",
    "untied": "spare input pins are on no net driven by a tie cell output",
    "group tie": "spare pins are not on their own group's tie net",
    "outputs": "spare outputs drive a net with another pin",
    "strays": "tie nets reach pins outside their group",
    "directions": "spare pins have no direction",
    "function unplaced": "cells of the function are unplaced",
}
for kind, lines in problems.items():
    if kind == "reach":
        print(f"spare_cells: FAIL: {lines[0]}")
        for line in lines[1:]:
            print(f"spare_cells:   {line.strip()}")
        continue
    print(f"spare_cells: FAIL: {len(lines)} {HEADLINES[kind]}")
    for line in lines[:DETAILS]:
        print(f"spare_cells:   {line}")
    if len(lines) > DETAILS:
        print(f"spare_cells:   and {len(lines) - DETAILS} more")
if problems:
    sys.exit(1)

area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master, _ in spares.values())
print(f"spare_cells: PASS, {len(groups)} groups, {len(spares):,} spare cells, "
      f"{100 * len(spares) / standard_cells:.2f}% of the {standard_cells:,} standard cells, {area:,.0f} um2, "
      f"farthest cell of the function {farthest[0]:.1f} um from a group")
