"""Reads the hand-off set back as the level above would: ports, pin places, the notch and the manifest."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as kdb

TOP = "azalea_cpr"
TILE = "cpr_tile"
SRAM = "fakeram7_64x256"
# Coordinates are compared to a thousandth of a micron, the LEF's database unit.
TOLERANCE = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("handoff", type=Path)
parser.add_argument("--settings", type=Path, default=Path("flow/top/settings.tcl"))
parser.add_argument("--lef", type=Path, help="read this LEF in place of the set's own")
parser.add_argument("--wrapper", type=Path, help="write the two-instance netlist here")
args = parser.parse_args()

failed = 0


def result(ok, name, text):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failed += 1


def overlaps_notch(x1, y1, x2, y2):
    return x1 < notch[2] and notch[0] < x2 and y1 < notch[3] and notch[1] < y2


# Manifest
manifest = {}
for line in (args.handoff / "manifest.txt").read_text().splitlines():
    fields = re.split(r"\s{2,}", line.strip())
    if len(fields) == 6 and re.fullmatch(r"[0-9a-f]{64}", fields[1]):
        manifest[fields[0]] = fields
views = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}_ss.lib", f"{TOP}_tt.lib", f"{TOP}_ff.lib", f"{TOP}.v",
         f"{TILE}.v", f"{TOP}.spef", f"{TILE}.spef", f"{TOP}.func.sdc", f"{TOP}.shift.sdc"]
bad = []
for name in views:
    path = args.handoff / name
    if name not in manifest or not path.is_file() or path.stat().st_size == 0:
        bad.append(f"{name} missing")
        continue
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != manifest[name][1]:
        bad.append(f"{name} checksum")
result(not bad, "manifest", f"{len(views) - len(bad)} of {len(views)} views present with their checksums {' '.join(bad)}")

# Ports of the three views, as {bus or port: (direction, width)}
def buses_of(bits, source):
    found = {}
    for name, direction in bits:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        found.setdefault(base, (direction, set()))
        if found[base][0] != direction:
            raise ValueError(f"{source}: {base} has bits of both directions")
        found[base][1].add(index)
    ports = {}
    for base, (direction, indices) in found.items():
        if indices == {None}:
            ports[base] = (direction, 1)
        elif None in indices or indices != set(range(len(indices))):
            raise ValueError(f"{source}: {base} has bits {sorted(i for i in indices if i is not None)[:4]}...")
        else:
            ports[base] = (direction, len(indices))
    return ports


# LEF: pins with their shapes, obstructions, size
lef_path = args.lef or args.handoff / f"{TOP}.lef"
lef_pins = {}
lef_use = {}
obstructions = []
size = None
section = None
layer = None
for number, line in enumerate(lef_path.read_text().splitlines(), 1):
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section = ("pin", words[1])
        lef_pins[words[1]] = {"direction": None, "shapes": []}
    elif words[0] == "OBS":
        section = ("obs", None)
    elif words[0] == "END" and section and len(words) > 1 and words[1] == section[1]:
        section = None
    elif words[0] == "END" and section and section[0] == "obs" and len(words) == 1:
        section = None
    elif section and words[0] == "DIRECTION":
        lef_pins[section[1]]["direction"] = words[1].lower()
    elif section and words[0] == "USE":
        lef_use[section[1]] = words[1]
    elif section and words[0] == "LAYER":
        layer = words[1]
    elif section and words[0] == "RECT":
        try:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
        except ValueError:
            sys.exit(f"FAIL lef: unparsed line {number}: {line.strip()}")
        shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if section[0] == "pin":
            lef_pins[section[1]]["shapes"].append(shape)
        else:
            obstructions.append(shape)
    elif section and words[0] not in {"PORT", "END", "SHAPE", "CLASS"}:
        sys.exit(f"FAIL lef: unparsed line {number}: {line.strip()}")
if size is None or not lef_pins:
    sys.exit(f"FAIL lef: {lef_path} has no SIZE or no PIN")

# The notch is the north-east quarter of the bounding box.
width, height = size
notch = (width / 2, height / 2, width, height)
print(f"handoff_readback: {TOP} {width:g} x {height:g} um, notch from ({notch[0]:g}, {notch[1]:g}) um")

supplies = {name for name, use in lef_use.items() if use in {"POWER", "GROUND"}}
signal_pins = {name: pin for name, pin in lef_pins.items() if name not in supplies}

# Netlist: the top module's declarations
netlist = (args.handoff / f"{TOP}.v").read_text()
module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
if not module:
    sys.exit(f"FAIL netlist: no module {TOP}")
listed = {name.strip().lstrip("\\") for name in module.group(1).split(",")}
netlist_ports = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                              module.group(2), re.M):
    for name in names.split(","):
        width_bits = abs(int(msb) - int(lsb)) + 1 if msb else 1
        netlist_ports[name.strip()] = (direction, width_bits)

# Liberty: pins and buses of the cell, with bus widths from their types
def liberty_ports(path):
    text = path.read_text()
    types = {name: int(bits) for name, bits in
             re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text)}
    ports = {}
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append([group.group(1), group.group(2), {}])
        attribute = re.match(r"\s*(direction|bus_type)\s*:\s*\"?(\w+)\"?\s*;", line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2)
        closes = line.count("}") - (1 if group and "}" in line.split("{", 1)[1] else 0)
        if group and "}" in line.split("{", 1)[1]:
            stack.pop()
        for _ in range(closes):
            if not stack:
                raise ValueError(f"{path.name}: unbalanced braces at line {number}")
            kind, name, attributes = stack.pop()
            inside_cell = len(stack) == 2 and stack[1][0] == "cell"
            if kind == "bus" and inside_cell:
                if attributes.get("bus_type") not in types or "direction" not in attributes:
                    raise ValueError(f"{path.name}: bus {name} without a known type or direction")
                ports[name] = (attributes["direction"], types[attributes["bus_type"]])
            elif kind == "pin" and inside_cell:
                if "direction" not in attributes:
                    raise ValueError(f"{path.name}: pin {name} without a direction")
                ports[name] = (attributes["direction"], 1)
    if stack:
        raise ValueError(f"{path.name}: {len(stack)} groups left open")
    return ports


try:
    lef_ports = buses_of([(name, pin["direction"]) for name, pin in signal_pins.items()], "lef")
    liberty = {corner: liberty_ports(args.handoff / f"{TOP}_{corner}.lib") for corner in ("ss", "tt", "ff")}
except ValueError as error:
    sys.exit(f"FAIL ports: {error}")

result(listed == set(netlist_ports), "ports netlist",
       f"{len(netlist_ports)} ports declared, {len(listed)} in the module's port list")
for label, other in [("netlist", netlist_ports)] + [(f"liberty {c.upper()}", p) for c, p in liberty.items()]:
    differ = sorted(name for name in set(lef_ports) | set(other) if lef_ports.get(name) != other.get(name))
    examples = " ".join(f"{name} lef {lef_ports.get(name)} {label} {other.get(name)}" for name in differ[:3])
    result(not differ, f"ports lef={label}",
           f"{len(lef_ports)} ports, {sum(w for _, w in lef_ports.values())} bits, {len(differ)} differ {examples}")
print(f"handoff_readback: supply pins {' '.join(sorted(supplies))} left out of the port comparison")

# Pin table of the plan, from the layout settings
settings = args.settings.read_text()


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced braces")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def setting(name):
    match = re.search(rf"^set {name} (\{{[^\n]*\}}|\{{.*?^\}}|\S+)\s*$", settings, re.M | re.S)
    if not match:
        raise ValueError(f"{args.settings} sets no {name}")
    value = match.group(1)
    return value[1:-1] if value.startswith("{") else value


try:
    regions = [tcl_words(region) for region in tcl_words(setting("pin_regions"))]
    horizontal = setting("pin_layer_horizontal")
    vertical = setting("pin_layer_vertical")
    track_offset, track_pitch = (float(word) for word in tcl_words(setting("pin_tracks")))
except ValueError as error:
    sys.exit(f"FAIL pins: {error}")


def bits_of(pattern):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if match:
        return [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
    if re.fullmatch(r"\w+", pattern) and pattern in lef_ports:
        count = lef_ports[pattern][1]
        return [pattern] if pattern in signal_pins else [f"{pattern}[{bit}]" for bit in range(count)]
    raise ValueError(f"pattern {pattern} names no port")


# Edge of a pin and its share along the edge, as the floorplan check takes them
def edge_of(x, y):
    gaps = {"left": x, "right": width - x, "bottom": y, "top": height - y}
    if y >= notch[1]:
        gaps["notch_west"] = abs(x - notch[0])
    if x >= notch[0]:
        gaps["notch_south"] = abs(y - notch[1])
    edge = min(gaps, key=gaps.get)
    along = {"left": y / height, "right": y / height, "bottom": x / width, "top": x / width,
             "notch_west": (y - notch[1]) / (height - notch[1]),
             "notch_south": (x - notch[0]) / (width - notch[0])}[edge]
    return edge, along


# A pin must touch its edge, stand on its edge's layer and sit on a track.
def placement_fault(shape, edge):
    layer_name, x1, y1, x2, y2 = shape
    sideways = edge in {"left", "right", "notch_west"}
    if layer_name != (horizontal if sideways else vertical):
        return f"on {layer_name}"
    touches = {"left": abs(x1) <= TOLERANCE, "right": abs(x2 - width) <= TOLERANCE,
               "bottom": abs(y1) <= TOLERANCE, "top": abs(y2 - height) <= TOLERANCE,
               "notch_west": abs(x2 - notch[0]) <= TOLERANCE, "notch_south": abs(y2 - notch[1]) <= TOLERANCE}[edge]
    if not touches:
        return "off the edge"
    center = (y1 + y2) / 2 if sideways else (x1 + x2) / 2
    tracks = (center - track_offset) / track_pitch
    if abs(tracks - round(tracks)) * track_pitch > TOLERANCE:
        return f"off track at {center:.4f}"
    return None


misplaced = []
placed = set()
try:
    for edge, begin, end, patterns in regions:
        for pattern in tcl_words(patterns):
            for name in bits_of(pattern):
                placed.add(name)
                pin = signal_pins.get(name)
                if pin is None or not pin["shapes"]:
                    misplaced.append(f"{name} has no shape")
                    continue
                for shape in pin["shapes"]:
                    found, along = edge_of((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
                    edge_ok = found == edge or (edge == "notch" and found.startswith("notch_"))
                    if not edge_ok or not float(begin) - 0.01 <= along <= float(end) + 0.01:
                        misplaced.append(f"{name} on {found} at {along:.3f}, wants {edge} {begin}-{end}")
                    elif fault := placement_fault(shape, found):
                        misplaced.append(f"{name} {fault}")
except ValueError as error:
    sys.exit(f"FAIL pins: {error}")
unlisted = sorted(set(signal_pins) - placed)
result(not misplaced, "pin_places",
       f"{len(placed)} pins against {len(regions)} regions, {len(misplaced)} off their edge, stretch, layer or track "
       + "; ".join(misplaced[:3]))
result(not unlisted, "pin_regions", f"{len(unlisted)} pins in no region {' '.join(unlisted[:4])}")

# Notch in the LEF
inside = [f"{kind} {layer_name}" for kind, shapes in
          [("OBS", obstructions)] + [(f"PIN {name}", pin["shapes"]) for name, pin in lef_pins.items()]
          for layer_name, *box in shapes if overlaps_notch(*box)]
layers = sorted({shape[0] for shape in obstructions} | {s[0] for pin in lef_pins.values() for s in pin["shapes"]})
result(not inside, "notch lef",
       f"{len(obstructions)} OBS and {sum(len(p['shapes']) for p in lef_pins.values())} PIN shapes on "
       f"{len(layers)} layers ({' '.join(layers)}), {len(inside)} in the notch {' '.join(inside[:3])}")

# Notch in the GDS, in the top cell alone and flattened through every cell
layout = kdb.Layout()
layout.read(str(args.handoff / f"{TOP}.gds"))
tops = [cell.name for cell in layout.top_cells()]
result(tops == [TOP], "gds top", f"top cells {' '.join(tops)}")
if tops == [TOP]:
    top = layout.top_cell()
    dbu = layout.dbu
    box = kdb.Box(*(round(value / dbu) for value in notch))
    notch_region = kdb.Region(box)
    own = 0
    own_layers = set()
    flat = 0
    flat_layers = set()
    for layer_index in layout.layer_indexes():
        for shape in top.shapes(layer_index).each_overlapping(box):
            if shape.polygon is not None and not (kdb.Region(shape.polygon) & notch_region).is_empty():
                own += 1
                own_layers.add(str(layout.get_info(layer_index)))
        shapes = kdb.RecursiveShapeIterator(layout, top, layer_index, box, True)
        for item in shapes.each():
            polygon = item.shape().polygon
            if polygon is not None and not (kdb.Region(polygon.transformed(item.trans())) & notch_region).is_empty():
                flat += 1
                flat_layers.add(str(layout.get_info(layer_index)))
    names = [f"{layout.get_info(index)}" for index in layout.layer_indexes()]
    result(own == 0, "notch gds top_cell", f"{len(names)} layers, {own} shapes of {TOP} itself in the notch {' '.join(sorted(own_layers))}")
    result(flat == 0, "notch gds flat", f"{flat} shapes of any cell in the notch {' '.join(sorted(flat_layers)[:4])}")
    placed_in_notch = []
    for instance in top.each_inst():
        x, y = instance.trans.disp.x * dbu, instance.trans.disp.y * dbu
        bounds = instance.bbox()
        covered = not bounds.empty() and (bounds & box).area() > 0
        if covered or (notch[0] < x < notch[2] and notch[1] < y < notch[3]):
            placed_in_notch.append(instance.cell.name)
    result(not placed_in_notch, "notch gds instances", f"{len(placed_in_notch)} instances placed in the notch")

    # Tiles merged, SRAMs as empty cells
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    tile = layout.cell(TILE)
    sram = layout.cell(SRAM)
    result(tile is not None and not tile.is_empty() and counts.get(TILE) == 8, "gds tiles",
           f"{counts.get(TILE, 0)} instances of {TILE}, {'with' if tile and not tile.is_empty() else 'without'} layout")
    result(sram is not None and sram.is_empty() and counts.get(SRAM) == 8, "gds srams",
           f"{counts.get(SRAM, 0)} instances of {SRAM}, an empty cell for the integrator's SRAM layout")

# Wrapper with both polarizations, for the timing session
if args.wrapper:
    shared = {"clk", "apb_pclk"}
    declarations = []
    connections = {"x": [], "y": []}
    for name, (direction, count) in sorted(netlist_ports.items()):
        span = f" [{count - 1}:0]" if count > 1 else ""
        if name in shared:
            declarations.append(f"  {direction}{span} {name};")
        for polarization in connections:
            net = name if name in shared else f"{polarization}_{name}"
            if name not in shared:
                declarations.append(f"  {direction}{span} {net};")
            connections[polarization].append(f".{name}({net})")
    ports = sorted({line.split()[-1].rstrip(";") for line in declarations})
    text = [f"module {TOP}_pair ({', '.join(ports)});"] + declarations
    for polarization, pins in connections.items():
        text.append(f"  {TOP} u_{polarization} ({', '.join(pins)});")
    text.append("endmodule")
    args.wrapper.parent.mkdir(parents=True, exist_ok=True)
    args.wrapper.write_text("\n".join(text) + "\n")
    print(f"handoff_readback: {args.wrapper} holds u_x and u_y, one per polarization")

print(f"handoff_readback: {'all passed' if not failed else f'{failed} failed'}")
sys.exit(1 if failed else 0)
