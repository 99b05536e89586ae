#!/usr/bin/env python3
# Abstract against the final DEF

import os
import re
import sys

TOOL = "check_abstract"
OPEN_LAYERS = ["M1", "M2", "M3", "M4"]
KEEPOUT_SHARE = (0.059, 0.061)
KEEPOUT_CENTRE = (0.40, 0.55)
KEEPOUT_CENTRE_REACH_UM = 0.5

lef_name = os.environ.get("CHECK_LEF", "build/views/quercus_rtr.lef")
def_name = os.environ.get("CHECK_DEF", "build/flow/results/asap7/quercus_rtr/base/6_final.def")
results = {"passed": 0, "failed": 0}


def cannot_run(message):
    print(f"{TOOL}: cannot run: {message}")
    print(f"{TOOL}: 0 passed, 1 failed")
    sys.exit(1)


def verdict(name, figure, passed):
    results["passed" if passed else "failed"] += 1
    print(f"{TOOL}: {name:<22} {figure:<64} {'PASS' if passed else 'FAIL'}")


# Geometry, in database units
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(rects, area):
    """Rectangles of AREA that no rectangle of RECTS covers, on the grid of their edges."""
    xs = sorted({area[0], area[2]} | {min(max(v, area[0]), area[2]) for r in rects for v in (r[0], r[2])})
    ys = sorted({area[1], area[3]} | {min(max(v, area[1]), area[3]) for r in rects for v in (r[1], r[3])})
    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if x1 > x0 and y1 > y0 and not any(overlaps(cell, r) for r in rects):
                cells.append(cell)
    return cells


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def um(value):
    return value / 1000.0


# Read the abstract
def read_lef(name, dbu):
    pins, obstructions, size = {}, {}, None
    pin, layer, section = None, None, None
    with open(name) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.split("#")[0].split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN" and section is None:
                pin = words[1]
                pins[pin] = {"direction": None, "shapes": set()}
                section = "pin"
            elif words[0] == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obs"):
                if len(words) != 6 or words[5] != ";":
                    cannot_run(f"{name} line {number}: unparsed rectangle")
                rect = tuple(round(float(v) * dbu) for v in words[1:5])
                if section == "pin":
                    pins[pin]["shapes"].add((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] in ("POLYGON", "PATH"):
                cannot_run(f"{name} line {number}: {words[0]} shapes are not read")
    return size, pins, obstructions


# Read the DEF's outline, pins, blockages and wires
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(name):
    dbu, die = None, None
    pins, placement_blockages, vias, wires, layers_used = {}, [], {}, [], set()
    section, pin, shapes = None, None, []
    statement = ""
    with open(name) as handle:
        for raw in handle:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    die = bounding([(x, y, x, y) for x, y in points])
                elif re.match(r"^(PINS|BLOCKAGES|VIAS|NETS|SPECIALNETS) \d+ ;", line):
                    section = line.split()[0]
                continue
            if line == f"END {section}":
                section = None
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "PINS":
                read_def_pin(text, pins)
            elif section == "BLOCKAGES":
                match = re.match(r"- PLACEMENT.* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    placement_blockages.append(tuple(int(v) for v in match.groups()))
            elif section == "VIAS":
                match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
                if match:
                    vias[text.split()[1]] = (match.group(1), match.group(2))
                else:
                    vias[text.split()[1]] = tuple(sorted(set(re.findall(r"\+ RECT (M\d+)", text))))
            else:
                read_def_wires(text, section == "SPECIALNETS", wires, layers_used)
    return dbu, die, pins, placement_blockages, vias, wires, layers_used


def read_def_pin(text, pins):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = set()
    ports = re.split(r"\+ PORT", text)
    for port in ports[1:] if len(ports) > 1 else ports:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            cannot_run(f"pin {name} is not placed in the DEF")
        ox, oy, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            rect = (min(c[0] for c in corners) + ox, min(c[1] for c in corners) + oy,
                    max(c[0] for c in corners) + ox, max(c[1] for c in corners) + oy)
            shapes.add((layer, rect))
    pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes,
                  "use": use.group(1) if use else "SIGNAL"}


def read_def_wires(text, special, wires, layers_used):
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        width = int(words[1]) if special and len(words) > 1 and words[1].isdigit() else 0
        layers_used.add(layer)
        points, last = [], None
        for x, y in POINT.findall(part):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        half = width // 2
        if len(points) >= 2:
            for a, b in zip(points, points[1:]):
                wires.append((layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                      max(a[0], b[0]) + half, max(a[1], b[1]) + half), None))
        tail = POINT.split(part)[-1].split() if points else []
        if points and tail and tail[0] not in (";", "RECT", "+") and not tail[0].startswith("+"):
            wires.append((layer, (points[-1][0], points[-1][1], points[-1][0], points[-1][1]), tail[0]))
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", part)
        if rect and points:
            dx0, dy0, dx1, dy1 = (int(v) for v in rect.groups())
            x, y = points[-1]
            wires.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1), None))


# Read both files
for name in (lef_name, def_name):
    if not os.path.isfile(name):
        cannot_run(f"no file {name}")
print(f"{TOOL}: abstract {lef_name}")
print(f"{TOOL}: layout {def_name}")
dbu, die, def_pins, placement_blockages, vias, wires, layers_used = read_def(def_name)
if dbu is None or die is None:
    cannot_run(f"no units or die area in {def_name}")
size, lef_pins, obstructions = read_lef(lef_name, dbu)
if size is None:
    cannot_run(f"no SIZE in {lef_name}")
print(f"{TOOL}: {len(def_pins)} pins and {len(wires)} wire pieces in the DEF, {len(lef_pins)} pins in the abstract")

# Hold the outline
verdict("outline", f"{um(size[0])} x {um(size[1])} um, DEF die {um(die[2] - die[0])} x {um(die[3] - die[1])} um",
        die[:2] == (0, 0) and size == (die[2], die[3]))

# Hold the pin names and directions
missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
verdict("pin_names", f"{len(lef_pins)} in the abstract, {len(missing)} missing, {len(extra)} not in the DEF"
        + (f" ({(missing + extra)[0]})" if missing or extra else ""), not missing and not extra)
turned = sorted(n for n in set(def_pins) & set(lef_pins) if def_pins[n]["direction"] != lef_pins[n]["direction"])
verdict("pin_directions", f"{len(turned)} differ" + (f" ({turned[0]})" if turned else ""), not turned)

# Hold each pin's layers and positions
moved = sorted(n for n in set(def_pins) & set(lef_pins) if def_pins[n]["shapes"] != lef_pins[n]["shapes"])
empty = sorted(n for n in lef_pins if not lef_pins[n]["shapes"])
verdict("pin_shapes", f"{len(moved)} pins differ in layer or rectangle, {len(empty)} without a shape"
        + (f" ({(moved + empty)[0]})" if moved or empty else ""), not moved and not empty)


def side(rect):
    edges = [("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]), ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])]
    touched = [edge for edge, on in edges if on]
    return touched[0] if len(touched) == 1 else "inside"


# Count the signal pins on each edge
counts, sides_differ = {}, []
for name, pin in lef_pins.items():
    if name not in def_pins or def_pins[name]["use"] in ("POWER", "GROUND"):
        continue
    lef_side = {side(rect) for _, rect in pin["shapes"]}
    def_side = {side(rect) for _, rect in def_pins[name]["shapes"]}
    if lef_side != def_side or "inside" in lef_side:
        sides_differ.append(name)
    for edge in lef_side:
        counts[edge] = counts.get(edge, 0) + 1
verdict("pin_sides", ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("west", "east", "north", "south"))
        + f"; {len(sides_differ)} off their edge" + (f" ({sides_differ[0]})" if sides_differ else ""), not sides_differ)

# Find the region that the abstract leaves open on M1 to M4
whole = (0, 0, size[0], size[1])
open_cells = {layer: uncovered(obstructions.get(layer, []), whole) for layer in OPEN_LAYERS}
problems = []
region = None
for layer in OPEN_LAYERS:
    cells = open_cells[layer]
    if not cells:
        problems.append(f"{layer} has no open region")
        continue
    box = bounding(cells)
    if sum(area(c) for c in cells) != area(box):
        problems.append(f"{layer} is open in more than one rectangle")
    elif region is None:
        region = box
    elif box != region:
        problems.append(f"{layer} is open at another place than {OPEN_LAYERS[0]}")

# Hold the open region to the DEF and to the specified keep-out
if region is not None and not problems:
    share = area(region) / area(die)
    centre = ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2)
    target = (KEEPOUT_CENTRE[0] * die[2], KEEPOUT_CENTRE[1] * die[3])
    if not KEEPOUT_SHARE[0] <= share <= KEEPOUT_SHARE[1]:
        problems.append(f"{100 * share:.2f}% of the outline")
    if max(abs(centre[0] - target[0]), abs(centre[1] - target[1])) > KEEPOUT_CENTRE_REACH_UM * dbu:
        problems.append(f"centre ({um(centre[0]):.3f}, {um(centre[1]):.3f}) um, not 40% and 55% of the die")
    if not any(b[0] <= region[0] and b[1] <= region[1] and b[2] >= region[2] and b[3] >= region[3] for b in placement_blockages):
        problems.append("no placement blockage of the DEF holds it")
    crossing = []
    for layer, rect, via in wires:
        layers = {layer}
        if via is not None:
            found = re.match(r"^VIA(\d)(\d)$", via)
            if found:
                layers = {f"M{found.group(1)}", f"M{found.group(2)}"}
            elif via in vias:
                layers = set(vias[via])
            else:
                cannot_run(f"via {via} is neither in the DEF's VIAS nor named for its layers")
        if layers & set(OPEN_LAYERS):
            inside = rect[0] < region[2] and region[0] < rect[2] and rect[1] < region[3] and region[1] < rect[3]
            point = rect[0] == rect[2] and rect[1] == rect[3] and region[0] < rect[0] < region[2] and region[1] < rect[1] < region[3]
            if inside or point:
                crossing.append((layer, rect))
    pin_inside = [n for n, pin in def_pins.items() for layer, rect in pin["shapes"] if layer in OPEN_LAYERS and overlaps(rect, region)]
    if crossing:
        problems.append(f"{len(crossing)} DEF wires on M1 to M4 inside it (first on {crossing[0][0]} at {um(crossing[0][1][0])}, {um(crossing[0][1][1])})")
    if pin_inside:
        problems.append(f"pin {pin_inside[0]} inside it")
    figure = f"{um(region[0])} {um(region[1])} to {um(region[2])} {um(region[3])} um, {100 * share:.2f}% of the die"
else:
    figure = ""
verdict("open_region", "; ".join(problems) if problems else figure, not problems)

# Hold the obstructions: every layer that the DEF uses is blocked outside the open region
routing_layers = sorted({layer for layer in layers_used if re.match(r"^M\d+$", layer)}
                        | {layer for pin in def_pins.values() for layer, _ in pin["shapes"]}, key=lambda l: int(l[1:]))
gaps = []
for layer in routing_layers:
    cells = uncovered(obstructions.get(layer, []), whole)
    if layer in OPEN_LAYERS and region is not None:
        cells = [c for c in cells if not (region[0] <= c[0] and region[1] <= c[1] and c[2] <= region[2] and c[3] <= region[3])]
    if cells:
        gaps.append(f"{layer} {sum(area(c) for c in cells) / dbu / dbu:.1f} um2")
verdict("blocked_layers", f"{routing_layers[0]} to {routing_layers[-1]} used; " + (", ".join(gaps) + " open" if gaps else "blocked but the open region")
        if routing_layers else "no routing layer found in the DEF", bool(routing_layers) and not gaps)

print(f"{TOOL}: {results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
