#!/usr/bin/env python3
"""Power of a level's delay cells by class of hold path.

Reads the class of each delay cell, as scripts/delay_cells.tcl lists it
(checks/<stage>_delay_cells.tsv), and the sign-off's power of each instance
(power/instances.tsv in the sign-off's folder of the level), and prints the
cells, their power and its share of the level's power for each class. The
level's spare cells, from the list of scripts/spare_cells.py, can be given
too, and their power is then shown beside the level's. A cell of either list
that the power table lacks, or a line of a file that does not parse, fails
the script.
"""

import argparse
import sys

TITLES = {
    "sram": "SRAM inputs",
    "scan": "Scan links",
    "input_port": "Input ports, zero min delay",
    "block_in": "Tile ports, into a tile",
    "block_out": "Tile ports, out of a tile",
    "other": "Other register to register",
    "unconstrained": "No hold path in this mode",
}


def plain(name):
    """Instance name without the escapes that the timer puts before brackets."""
    return name.replace("\\", "")


def read_table(path, columns):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            sys.exit(f"delay_cell_power: {path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"delay_cell_power: {path} line {number} does not parse: {line.rstrip()}")
            rows.append([fields[i] for i in index])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="checks/<stage>_delay_cells.tsv of the level")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the level's sign-off")
    parser.add_argument("--spares", help="checks/<stage>_spare_cells.tsv of the level")
    args = parser.parse_args()

    power = {}
    total = 0.0
    for instance, watts in read_table(args.power, ["instance", "total_w"]):
        try:
            value = float(watts)
        except ValueError:
            sys.exit(f"delay_cell_power: power of {instance} does not parse: {watts}")
        power[plain(instance)] = value
        total += value
    if not power or total <= 0:
        sys.exit(f"delay_cell_power: {args.power} holds no power")

    classes = {}
    absent = []
    for instance, kind, cls in read_table(args.cells, ["instance", "kind", "class"]):
        if cls not in TITLES:
            sys.exit(f"delay_cell_power: unknown class {cls} of {instance}")
        name = plain(instance)
        if name not in power:
            absent.append(name)
            continue
        count, watts = classes.get(cls, (0, 0.0))
        classes[cls] = (count + 1, watts + power[name])
    if absent:
        sys.exit(f"delay_cell_power: {len(absent)} delay cells are not in {args.power}, such as {absent[:3]}")
    if not classes:
        sys.exit(f"delay_cell_power: {args.cells} lists no delay cell")

    # Spares, beside the level's total, which holds them
    spare_note = ""
    if args.spares:
        spares = [plain(instance) for (instance,) in read_table(args.spares, ["instance"])]
        absent = [name for name in spares if name not in power]
        if absent:
            sys.exit(f"delay_cell_power: {len(absent)} spare cells are not in {args.power}, such as {absent[:3]}")
        spare_watts = sum(power[name] for name in spares)
        spare_note = f", {len(spares)} spare cells {spare_watts * 1e3:.3f} mW of it"

    print(f"delay_cell_power: {args.cells} priced by {args.power}, whose instances draw {total * 1e3:.2f} mW"
          f"{spare_note}")
    print(f"{'Class':30s} {'Cells':>7s} {'Power mW':>9s} {'Share':>7s}")
    cells = 0
    watts = 0.0
    for cls, title in TITLES.items():
        if cls in classes:
            count, value = classes[cls]
            cells += count
            watts += value
            print(f"{title:30s} {count:7d} {value * 1e3:9.3f} {value / total:7.2%}")
    print(f"{'Total':30s} {cells:7d} {watts * 1e3:9.3f} {watts / total:7.2%}")


if __name__ == "__main__":
    main()
