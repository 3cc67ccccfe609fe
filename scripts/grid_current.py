#!/usr/bin/env python3
# Supply grid current density

import argparse
import bisect
import csv
import os
import re
import sys

# Allow for node positions rounded against the DEF's 1 nm grid
TOLERANCE_UM = 0.0015


def fail(message):
    print(f"grid_current: FAIL {message}")
    sys.exit(1)


def lef_statements(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return text


def read_technology(path):
    text = lef_statements(path)
    layers = {}
    vias = {}
    tables = []

    # Keep the kit's note on the limits' conditions, which sits in a comment
    with open(path) as handle:
        notes = sorted(set(re.findall(r"DCCURRENTDENSITY\s+AVERAGE[^;]*;\s*#\s*([^\n]*)", handle.read())))

    # Read layer types and DC limits
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if kind is None:
            continue
        limit = None
        average = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if average:
            words = average.group(1).split()
            if len(words) == 1:
                limit = float(words[0])
            else:
                tables.append(name)
        layers[name] = {"type": kind.group(1), "limit": limit}

    # Count the cuts of each fixed via
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        via = {"layers": [], "cuts": 0, "box": None}
        for block in re.split(r"\bLAYER\s+", body)[1:]:
            layer = block.split()[0].rstrip(";")
            rects = [list(map(float, r)) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)]
            via["layers"].append(layer)
            if layers.get(layer, {}).get("type") == "CUT":
                via["cuts"] += len(rects)
            for rect in rects:
                via["box"] = merge_box(via["box"], (rect[0], rect[1], rect[2], rect[3]))
        vias[name] = via

    # Stop on a limit given as a table, since no entry of it is chosen here
    if tables:
        fail(f"DCCURRENTDENSITY is a table on {', '.join(tables)}, which this check does not read")
    return layers, vias, notes


def read_macros(paths):
    """Supply pin rectangles of each macro, in its own coordinates."""
    macros = {}
    for path in paths:
        text = lef_statements(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\s*;", pin.group(2)):
                    continue
                shapes = []
                for block in re.split(r"\bLAYER\s+", pin.group(2))[1:]:
                    layer = block.split()[0].rstrip(";")
                    for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block):
                        shapes.append((layer, tuple(map(float, rect))))
                pins[pin.group(1)] = shapes
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "pins": pins,
            }
    return macros


def place_rect(rect, x, y, orientation, size, origin):
    """A macro rectangle moved to its placement; DEF places the turned outline's lower left corner."""
    width, height = size
    x0, y0, x1, y1 = rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail(f"macro orientation {orientation} is not read by this check")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def merge_box(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def via_from_rule(fields, units, layers):
    """Geometry of a generated via, from its VIARULE parameters, in microns."""
    values = {}
    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2), ("OFFSET", 4), ("LAYERS", 3)):
        if key in fields:
            at = fields.index(key)
            values[key] = fields[at + 1:at + 1 + count]
    if "LAYERS" not in values or "CUTSIZE" not in values:
        return None
    bottom, cut, top = values["LAYERS"]
    rows, columns = map(int, values.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (float(v) / units for v in values["CUTSIZE"])
    space_x, space_y = (float(v) / units for v in values.get("CUTSPACING", ["0", "0"]))
    enclosure = [float(v) / units for v in values.get("ENCLOSURE", ["0"] * 4)]
    origin_x, origin_y = (float(v) / units for v in values.get("ORIGIN", ["0", "0"]))
    offset = [float(v) / units for v in values.get("OFFSET", ["0"] * 4)]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    box_bottom = (offset[0] - half_x - enclosure[0], offset[1] - half_y - enclosure[1],
                  offset[0] + half_x + enclosure[0], offset[1] + half_y + enclosure[1])
    box_top = (offset[2] - half_x - enclosure[2], offset[3] - half_y - enclosure[3],
               offset[2] + half_x + enclosure[2], offset[3] + half_y + enclosure[3])
    box = merge_box(box_bottom, box_top)
    box = (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
    return {"layers": [bottom, cut, top], "cuts": rows * columns, "box": box}


def read_def(path, nets, technology_vias, layers, macros):
    units = 1000.0
    placements = []
    pin_names = {net: set() for net in nets}
    vias = dict(technology_vias)
    wires = {net: {} for net in nets}
    placed_vias = {net: {} for net in nets}
    section = None
    statement = []
    current_net = None
    counts = {"wires": 0, "vias": 0}

    def add_via(net, via_name, x, y):
        if via_name not in vias:
            fail(f"via {via_name} of {net} is defined neither in the DEF nor in the LEF")
        via = vias[via_name]
        metals = [name for name in via["layers"] if layers.get(name, {}).get("type") == "ROUTING"]
        box = via["box"]
        placed_vias[net].setdefault((metals[0], metals[-1]), []).append(
            (x, y, x + box[0], y + box[1], x + box[2], y + box[3], via_name))
        counts["vias"] += 1

    def add_wire(net, layer, width, start, end):
        if start[0] != end[0] and start[1] != end[1]:
            fail(f"diagonal special wire on {net} {layer} at {start}")
        wires[net].setdefault(layer, []).append((start[0], start[1], end[0], end[1], width))
        counts["wires"] += 1

    def add_rect(net, layer, x0, y0, x1, y1):
        # Store a rectangle as its centre line, shortened so that the end extension restores it
        if x1 - x0 >= y1 - y0:
            half = (y1 - y0) / 2
            add_wire(net, layer, y1 - y0, (x0 + half, y0 + half), (max(x0 + half, x1 - half), y0 + half))
        else:
            half = (x1 - x0) / 2
            add_wire(net, layer, x1 - x0, (x0 + half, y0 + half), (x0 + half, max(y0 + half, y1 - half)))

    def parse_route(net, tokens):
        # Split the routing at each ROUTED, FIXED, COVER, SHIELD or NEW, then walk its points and vias
        starts = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
        pieces = []
        piece = None
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in starts:
                piece = []
                pieces.append(piece)
                index += 2 if word == "SHIELD" else 1
                continue
            if word == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                piece = None
            if piece is not None:
                piece.append(word)
            index += 1
        for piece in pieces:
            layer = piece[0]
            width = float(piece[1]) / units
            points = []
            position = 2
            while position < len(piece):
                word = piece[position]
                if word == "+":
                    position += 3
                elif word == "(":
                    x_word, y_word = piece[position + 1], piece[position + 2]
                    x = points[-1][0] if x_word == "*" else float(x_word) / units
                    y = points[-1][1] if y_word == "*" else float(y_word) / units
                    if points:
                        add_wire(net, layer, width, points[-1], (x, y))
                    points.append((x, y))
                    position = piece.index(")", position) + 1
                elif word in ("DO", "RECT", "POLYGON", "VIRTUAL"):
                    fail(f"special wire form {word} on {net} is not read by this check")
                else:
                    if not points:
                        fail(f"via {word} of {net} has no position")
                    add_via(net, word, *points[-1])
                    position += 1


    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "VIAS":
                    section = "VIAS"
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            tokens, statement = statement, []
            if section == "COMPONENTS":
                if len(tokens) > 2 and tokens[2] in macros:
                    for at, word in enumerate(tokens):
                        if word in ("PLACED", "FIXED"):
                            x, y = float(tokens[at + 2]) / units, float(tokens[at + 3]) / units
                            placements.append((tokens[1], tokens[2], x, y, tokens[at + 5]))
                continue
            if section == "VIAS":
                name = tokens[1]
                via = via_from_rule(tokens, units, layers)
                if via is None:
                    via = {"layers": [], "cuts": 0, "box": None}
                    for at, word in enumerate(tokens):
                        if word == "RECT":
                            layer = tokens[at + 1]
                            x0, y0, x1, y1 = (float(tokens[at + k]) / units for k in (3, 4, 7, 8))
                            if layer not in via["layers"]:
                                via["layers"].append(layer)
                            if layers.get(layer, {}).get("type") == "CUT":
                                via["cuts"] += 1
                            via["box"] = merge_box(via["box"], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    if via["cuts"] == 0:
                        fail(f"DEF via {name} has no cut this check can count")
                vias[name] = via
            else:
                current_net = tokens[1]
                if current_net in wires:
                    for at, word in enumerate(tokens):
                        if word == "(" and tokens[at + 1] == "*":
                            pin_names[current_net].add(tokens[at + 2])
                    parse_route(current_net, tokens[2:-1])

    # Add the supply pins of placed macros, which the IR analysis joins to the grid
    counts["macro pins"] = 0
    for net in nets:
        for instance, master, x, y, orientation in placements:
            macro = macros[master]
            for pin in pin_names[net] & set(macro["pins"]):
                for layer, rect in macro["pins"][pin]:
                    x0, y0, x1, y1 = place_rect(rect, x, y, orientation, macro["size"], macro["origin"])
                    add_rect(net, layer, x0, y0, x1, y1)
                    counts["macro pins"] += 1
    return wires, placed_vias, vias, counts


def index_wires(wires):
    """Per net and layer: horizontal and vertical wires keyed by centre line."""
    index = {}
    for net, per_layer in wires.items():
        for layer, items in per_layer.items():
            horizontal, vertical = {}, {}
            widest = 0.0
            for x0, y0, x1, y1, width in items:
                widest = max(widest, width)
                if y0 == y1 and x0 != x1:
                    horizontal.setdefault(y0, []).append((min(x0, x1), max(x0, x1), width))
                elif x0 == x1 and y0 != y1:
                    vertical.setdefault(x0, []).append((min(y0, y1), max(y0, y1), width))
                else:
                    horizontal.setdefault(y0, []).append((x0, x0, width))
                    vertical.setdefault(x0, []).append((y0, y0, width))
            index[(net, layer)] = {
                "horizontal": (sorted(horizontal), horizontal),
                "vertical": (sorted(vertical), vertical),
                "widest": widest,
            }
    return index


def segment_width(index, net, layer, x0, y0, x1, y1):
    """Narrowest metal width along the segment, or None where part of it lies on no wire."""
    entry = index.get((net, layer))
    if entry is None:
        return None
    if y0 == y1 and x0 != x1:
        directions = [("horizontal", y0, min(x0, x1), max(x0, x1))]
    elif x0 == x1 and y0 != y1:
        directions = [("vertical", x0, min(y0, y1), max(y0, y1))]
    elif x0 == x1 and y0 == y1:
        directions = [("horizontal", y0, x0, x0), ("vertical", x0, y0, y0)]
    else:
        return None
    best = None
    for direction, across, low, high in directions:
        keys, lines = entry[direction]
        reach = entry["widest"] / 2 + TOLERANCE_UM
        first = bisect.bisect_left(keys, across - reach)
        last = bisect.bisect_right(keys, across + reach)
        # Collect the wires whose rectangle holds the segment's centre line
        spans = []
        for key in keys[first:last]:
            for start, end, width in lines[key]:
                if abs(across - key) > width / 2 + TOLERANCE_UM:
                    continue
                # Special wire ends extend by half their width
                extension = width / 2
                if end + extension + TOLERANCE_UM < low or start - extension - TOLERANCE_UM > high:
                    continue
                spans.append((start - extension - TOLERANCE_UM, end + extension + TOLERANCE_UM, width))
        if not spans:
            continue
        # Take the widest covering wire at each point and the narrowest of those along the segment
        cuts = sorted({low, high} | {s for s, _, _ in spans if low < s < high} | {e for _, e, _ in spans if low < e < high})
        pieces = [(a, b) for a, b in zip(cuts, cuts[1:])] or [(low, high)]
        narrowest = None
        for a, b in pieces:
            middle = (a + b) / 2
            cover = [w for s, e, w in spans if s <= middle <= e]
            if not cover:
                narrowest = None
                break
            narrowest = max(cover) if narrowest is None else min(narrowest, max(cover))
        if narrowest is not None and (best is None or narrowest > best):
            best = narrowest
    return best


def index_vias(placed_vias, bucket=20.0):
    index = {}
    for net, per_pair in placed_vias.items():
        for pair, items in per_pair.items():
            grid = {}
            for item in items:
                _, _, x0, y0, x1, y1, _ = item
                for gx in range(int(x0 // bucket), int(x1 // bucket) + 1):
                    for gy in range(int(y0 // bucket), int(y1 // bucket) + 1):
                        grid.setdefault((gx, gy), []).append(item)
            index[(net, pair)] = (bucket, grid)
    return index


def find_via(index, net, pair, nodes):
    entry = index.get((net, pair))
    if entry is None:
        return None
    bucket, grid = entry
    found = None
    for x, y in nodes:
        for item in grid.get((int(x // bucket), int(y // bucket)), []):
            cx, cy, x0, y0, x1, y1, name = item
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                distance = min(abs(cx - nx) + abs(cy - ny) for nx, ny in nodes)
                if found is None or distance < found[0]:
                    found = (distance, name)
    return None if found is None else found[1]


def main():
    parser = argparse.ArgumentParser(description="Check supply grid current density against the technology LEF.")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY limits")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the grid's special wires")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro whose supply pins join the grid")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the static IR analysis")
    arguments = parser.parse_args()

    for path in [arguments.lef, arguments.def_file] + arguments.macro_lef + arguments.currents:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Use the single DC average limit that the kit gives per layer, for Tj = 90 C. The slow corner runs at 100 C,
    # where the real limit is lower, so a ratio close to 1 leaves no margin.
    layers, technology_vias, notes = read_technology(arguments.lef)
    print(f"grid_current: limits are the DCCURRENTDENSITY AVERAGE values of {arguments.lef} ({'; '.join(notes) or 'no stated conditions'})")
    macros = read_macros(arguments.macro_lef)
    nets = [os.path.basename(path).split(".")[0] for path in arguments.currents]
    print(f"grid_current: reading special wires of {', '.join(nets)} from {arguments.def_file}")
    wires, placed_vias, vias, counts = read_def(arguments.def_file, nets, technology_vias, layers, macros)
    for net in nets:
        if not wires[net]:
            fail(f"net {net} has no special wires in {arguments.def_file}")
    print(f"grid_current: {counts['wires']} wire segments ({counts['macro pins']} of them macro supply pins) and {counts['vias']} vias")
    wire_index = index_wires(wires)
    via_index = index_vias(placed_vias)

    # Layer between two metals, for the via rows
    metal_order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]

    def cut_between(bottom, top):
        if bottom in metal_order and top in metal_order:
            low, high = sorted((metal_order.index(bottom), metal_order.index(top)))
            between = [name for name in metal_order[low + 1:high] if layers[name]["type"] == "CUT"]
            if len(between) == 1:
                return between[0]
        return None

    worst = {}
    over = {}
    unmatched = {}
    rows_read = 0
    for path, net in zip(arguments.currents, nets):
        print(f"grid_current: {net} from {path}")
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) < 7:
                fail(f"{path} has no header of seven columns")
            net_rows = 0
            for row in reader:
                if not row:
                    continue
                net_rows += 1
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current_ma = abs(float(row[6])) * 1000.0
                if layer0 == layer1:
                    check_layer = layer0
                    width = segment_width(wire_index, net, layer0, x0, y0, x1, y1)
                    if width is None or width <= 0:
                        unmatched.setdefault((net, check_layer), []).append(row)
                        continue
                    amount, unit = width, "um"
                else:
                    check_layer = cut_between(layer0, layer1)
                    pair = tuple(sorted((layer0, layer1), key=metal_order.index)) if check_layer else None
                    # The two nodes may sit on their straps either side of the via, so try the crossings too
                    name = find_via(via_index, net, pair, [(x0, y0), (x1, y1), (x0, y1), (x1, y0)]) if pair else None
                    if name is None:
                        unmatched.setdefault((net, check_layer or f"{layer0}-{layer1}"), []).append(row)
                        continue
                    # Share a via's current equally among its cuts
                    amount, unit = vias[name]["cuts"], "cuts"
                limit = layers.get(check_layer, {}).get("limit")
                if limit is None:
                    fail(f"layer {check_layer} has no DCCURRENTDENSITY AVERAGE in {arguments.lef}")
                ratio = current_ma / amount / limit
                if ratio > 1.0:
                    over[check_layer] = over.get(check_layer, 0) + 1
                    if sum(over.values()) <= 20:
                        print(f"grid_current: over {net} {check_layer} {ratio:.3f} of limit: {current_ma:.3f} mA over {amount:g} {unit},"
                              f" {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
                if check_layer not in worst or ratio > worst[check_layer][0]:
                    worst[check_layer] = (ratio, net, current_ma, amount, unit, limit, row[:6])
            if net_rows == 0:
                fail(f"{path} holds no rows")
            rows_read += net_rows
            print(f"grid_current: {net} {net_rows} rows")

    # Report the worst row of each layer
    for layer in [name for name in metal_order if name in worst]:
        ratio, net, current_ma, amount, unit, limit, place = worst[layer]
        density = current_ma / amount
        per = "mA/um" if unit == "um" else "mA per cut"
        print(f"grid_current: {layer:5s} worst {ratio:6.3f} of limit on {net}: {current_ma:.3f} mA over {amount:g} {unit}"
              f" = {density:.3f} {per} (limit {limit:g}), {place[0]} ({place[1]}, {place[2]}) to {place[3]} ({place[4]}, {place[5]}),"
              f" {over.get(layer, 0)} rows over")

    # Report rows on no wire or via
    missing = sum(len(rows) for rows in unmatched.values())
    for (net, layer), rows in sorted(unmatched.items()):
        print(f"grid_current: {net} {layer}: {len(rows)} rows on no special wire or via, first {','.join(rows[0][:6])}")

    total_over = sum(over.values())
    if missing or total_over:
        problems = []
        if total_over:
            problems.append(f"{total_over} of {rows_read} rows over the DC limit")
        if missing:
            problems.append(f"{missing} of {rows_read} rows unmatched")
        fail(", ".join(problems))
    print(f"grid_current: pass: {rows_read} rows within the DC limits, worst {max(v[0] for v in worst.values()):.3f}")


if __name__ == "__main__":
    main()
