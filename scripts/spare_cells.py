#!/usr/bin/env python3
"""Spare cells of a level: their mix, clusters, area and reach, from its DEF."""

import argparse
import collections
import pathlib
import re
import sys

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
SPARE = re.compile(r"^spare_(\d+)_(\d+|tie)$")
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


class Macro:
    def __init__(self):
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise Unreadable(f"{path} is missing")
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = macros.setdefault(words[1], Macro())
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                macro = None
                pin = None
            elif words[0] == "PIN" and len(words) >= 2:
                pin = macro.pins.setdefault(words[1], {})
            elif words[0] == "END" and pin is not None and len(words) >= 2 and words[1] in macro.pins:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                pin[words[0]] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro.kind = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro.width = float(words[1])
                macro.height = float(words[3])
    return macros


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Units per micron, placed components as (name, master, x, y, orient), and
    each spare instance's connected pins as {instance: {pin: net}}."""
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")

    count, body = section(text, "COMPONENTS", path)
    components = []
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component entry not understood: {' '.join(words[:4])}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if place:
            components.append((words[1], words[2], int(place.group(2)), int(place.group(3)), place.group(4)))
        else:
            components.append((words[1], words[2], None, None, None))
    if len(components) != count:
        raise Unreadable(f"{path}: {len(components)} components read, the header says {count}")

    # Nets of the spares only, from the connections ahead of each net's first option
    pins = collections.defaultdict(dict)
    count, body = section(text, "NETS", path)
    nets = 0
    for match in re.finditer(r"^\s*-\s+(\S+)([^;+]*)", body, re.MULTILINE):
        nets += 1
        if "spare_" not in match.group(2):
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if SPARE.match(instance):
                pins[instance][pin] = match.group(1)
    if nets != count:
        raise Unreadable(f"{path}: {nets} nets read, the header says {count}")
    return int(units.group(1)), components, pins


def nearest(bins, extent, size, x, y):
    """Nearest point of the bins to (x, y) by Manhattan distance, as (distance, name)."""
    column, row = x // size, y // size
    first_column, last_column, first_row, last_row = extent
    limit = max(abs(first_column - column), abs(last_column - column), abs(first_row - row), abs(last_row - row))
    best = None
    ring = 0
    while ring <= limit:
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if max(abs(i - column), abs(j - row)) != ring:
                    continue
                for point_x, point_y, name in bins.get((i, j), ()):
                    distance = abs(point_x - x) + abs(point_y - y)
                    if best is None or distance < best[0]:
                        best = (distance, name)
        # Points beyond this ring lie more than ring * size away on one axis.
        if best is not None and best[0] <= ring * size:
            break
        ring += 1
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to a spare, um")
    parser.add_argument("--share", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="spares as a share of the placed cells, percent")
    parser.add_argument("--list", type=pathlib.Path, help="write the spares here, one a line")
    args = parser.parse_args()
    design = args.design

    try:
        macros = read_lefs(args.lef)
        units, components, spare_pins = read_def(args.def_path)
        cells = []
        spares = []
        for name, master, x, y, orient in components:
            macro = macros.get(master)
            if macro is None or macro.kind is None:
                raise Unreadable(f"master {master} of {name} is in no LEF given")
            if macro.kind in PHYSICAL_CLASSES or macro.kind.startswith("BLOCK"):
                continue
            if macro.kind not in COUNTED_CLASSES:
                raise Unreadable(f"master {master} has class {macro.kind}, which is not sorted")
            if x is None:
                raise Unreadable(f"{name} is not placed")
            width, height = macro.width, macro.height
            if orient in ROTATED:
                width, height = height, width
            center = (x + round(width * units / 2), y + round(height * units / 2))
            entry = (name, master, center, macro.width * macro.height)
            (spares if name.startswith("spare_") else cells).append(entry)
        spare_names = {spare[0] for spare in spares}
        for name in spare_pins:
            if name not in spare_names:
                raise Unreadable(f"a net connects {name}, which is no placed spare cell")
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL spare_cells {design}: {error}")
        return 1
    if not cells:
        print(f"FAIL spare_cells {design}: no placed cells in {args.def_path}")
        return 1

    # Clusters and names
    # A spare is in use once its output drives a net. Until then its signal
    # inputs must sit on its cluster's tie net and its clock pin may be on the tree.
    faults = []
    clusters = collections.defaultdict(lambda: {"ties": 0, "gates": 0, "flops": 0})
    listed = []
    in_use = set()
    for name, master, center, area in spares:
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} does not follow spare_<cluster>_<n> or spare_<cluster>_tie")
            continue
        cluster, position = match.groups()
        macro = macros[master]
        connected = spare_pins.get(name, {})
        tie_net = f"spare_{cluster}_low"
        if position == "tie":
            kind = "tie"
            clusters[cluster]["ties"] += 1
            if not macro.kind.endswith("TIELOW"):
                faults.append(f"{name} is a {master}, not a tie-low cell")
            elif tie_net not in connected.values():
                faults.append(f"{name} does not drive {tie_net}")
        else:
            flop = any(pin.get("USE") == "CLOCK" for pin in macro.pins.values())
            kind = "flop" if flop else "gate"
            clusters[cluster]["flops" if flop else "gates"] += 1
            outputs = [pin for pin, facts in macro.pins.items()
                       if facts.get("DIRECTION") == "OUTPUT" and facts.get("USE", "SIGNAL") == "SIGNAL"]
            if any(pin in connected for pin in outputs):
                in_use.add(name)
            else:
                for pin, facts in macro.pins.items():
                    if facts.get("DIRECTION") != "INPUT" or facts.get("USE", "SIGNAL") != "SIGNAL":
                        continue
                    if connected.get(pin) != tie_net:
                        faults.append(f"{name}/{pin} is on {connected.get(pin, 'no net')}, not {tie_net}")
        listed.append((name, master, cluster, kind, name in in_use, area))
    for cluster, counts in sorted(clusters.items(), key=lambda item: int(item[0])):
        if counts["ties"] != 1 or not counts["gates"] + counts["flops"]:
            faults.append(f"cluster {cluster} has {counts['ties']} tie cells and "
                          f"{counts['gates'] + counts['flops']} spares")

    # Mix and area
    mix = collections.Counter(master for _, master, _, _ in spares)
    mix_area = collections.Counter()
    for _, master, _, area in spares:
        mix_area[master] += area
    spare_area = sum(mix_area.values())
    cell_area = sum(area for _, _, _, area in cells)
    placed = len(cells) + len(spares)
    flop_clusters = sum(1 for counts in clusters.values() if counts["flops"])

    print(f"spare_cells {design}: {args.def_path}, {len(spares)} spares in {len(clusters)} clusters "
          f"({flop_clusters} with a flip-flop), {len(in_use)} in use")
    print()
    print(f"{'Cell':<26}{'Spares':>8}{'Area um2':>11}")
    for master in sorted(mix):
        print(f"{master:<26}{mix[master]:>8}{mix_area[master]:>11.3f}")
    print(f"{'Total':<26}{len(spares):>8}{spare_area:>11.3f}")
    print()
    print(f"Placed cells: {placed:,} of {cell_area + spare_area:,.1f} um2, spares included, and fill, decap, "
          f"taps and macros left out")
    print(f"Spares: {100.0 * len(spares) / placed:.2f}% of the cells and "
          f"{100.0 * spare_area / (cell_area + spare_area):.2f}% of their area")

    # Reach
    # Distances run centre to centre, from every cell that is not a spare to the
    # nearest spare gate or flip-flop that is not in use. Tie cells are no spares
    # for this, as a fix can't use them.
    size = max(1, round(args.reach * units))
    bins = collections.defaultdict(list)
    for name, _, center, _ in spares:
        if SPARE.match(name) and not name.endswith("_tie") and name not in in_use:
            bins[(center[0] // size, center[1] // size)].append((center[0], center[1], name))
    worst = None
    beyond = 0
    alone = collections.Counter()
    extent = (min(i for i, _ in bins), max(i for i, _ in bins), min(j for _, j in bins), max(j for _, j in bins)) \
        if bins else None
    for name, _, (x, y), _ in cells:
        found = nearest(bins, extent, size, x, y) if bins else None
        if found is None:
            break
        if worst is None or found[0] > worst[0]:
            worst = (found[0], name, x, y, found[1])
        if found[0] > size:
            beyond += 1
            continue

        # Clusters in reach, to find those that are the only one for some cell
        reaching = set()
        for i in range(x // size - 1, x // size + 2):
            for j in range(y // size - 1, y // size + 2):
                for point_x, point_y, spare in bins.get((i, j), ()):
                    if abs(point_x - x) + abs(point_y - y) <= size:
                        reaching.add(SPARE.match(spare).group(1))
        if len(reaching) == 1:
            alone[reaching.pop()] += 1
    print()
    if worst is not None:
        distance, cell, x, y, spare = worst
        print(f"Farthest cell from a free spare gate or flip-flop, centre to centre: {cell} "
              f"at ({x / units:.3f}, {y / units:.3f}) um, {distance / units:.2f} um from {spare}")
    if alone:
        cluster, count = alone.most_common(1)[0]
        print(f"Cluster {cluster} alone reaches the most cells, {count} of them. "
              f"{len(alone)} of {len(clusters)} clusters alone reach some cell.")

    # Verdicts
    print()
    failed = 0

    def result(ok, figure, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {figure} {design}: {text}")

    result(not faults, "spare_names", f"{len(spares)} spares in {len(clusters)} clusters, "
           + ("each with one tie cell and its spares' inputs on spare_<cluster>_low" if not faults
              else f"{len(faults)} faults, first {'; '.join(faults[:3])}"))
    share = 100.0 * len(spares) / placed
    low, high = args.share
    result(low <= share <= high, "spare_share",
           f"{share:.2f}% ({len(spares)} of {placed:,} placed cells), limits {low:g}% to {high:g}%")
    if worst is None:
        result(False, "spare_reach", "no free spare gate or flip-flop")
    else:
        result(worst[0] <= size, "spare_reach",
               f"{worst[0] / units:.2f} um Manhattan, centre to centre, {beyond} cells beyond the limit of {args.reach:g} um")

    if args.list:
        args.list.parent.mkdir(parents=True, exist_ok=True)
        lines = ["instance\tcell\tcluster\tkind\tin_use\tarea_um2"]
        lines += [f"{name}\t{master}\t{cluster}\t{kind}\t{int(used)}\t{area:.5f}"
                  for name, master, cluster, kind, used, area in listed]
        args.list.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
