#!/usr/bin/env python3
"""Power of each level's spare cells, from the sign-off's power of each instance."""

import argparse
import collections
import sys

KINDS = {"gate": "Gates", "flop": "Flip-flops", "tie": "Tie cells"}


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise Unreadable(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path} line {number} does not parse: {line.rstrip()}")
            rows.append([fields[i] for i in index])
    return rows


def read_power(path):
    """Cell, leakage and total of each instance, in watts."""
    power = {}
    for instance, cell, leakage, total in read_table(path, ["instance", "cell", "leakage_w", "total_w"]):
        try:
            power[instance.replace("\\", "")] = (cell, float(leakage), float(total))
        except ValueError:
            raise Unreadable(f"{path}: power of {instance} does not parse: {leakage}, {total}")
    if not power or sum(total for _, _, total in power.values()) <= 0:
        raise Unreadable(f"{path} holds no power")
    return power


def price(name, spare_list, power_path):
    power = read_power(power_path)
    spares = read_table(spare_list, ["instance", "cell", "kind"])
    if not spares:
        raise Unreadable(f"{spare_list} lists no spare cell")
    absent = [instance for instance, _, _ in spares if instance not in power]
    if absent:
        raise Unreadable(f"{len(absent)} of {len(spares)} spares of {name} are not in {power_path}, such as {absent[:3]}")
    changed = [instance for instance, cell, _ in spares if power[instance][0] != cell]
    if changed:
        raise Unreadable(f"{len(changed)} spares of {name} have another cell in {power_path}, such as {changed[:3]}")
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, _, kind in spares:
        if kind not in KINDS:
            raise Unreadable(f"{spare_list}: unknown kind {kind} of {instance}")
        _, leakage, total = power[instance]
        kinds[kind][0] += 1
        kinds[kind][1] += leakage
        kinds[kind][2] += total
    level_leakage = sum(leakage for _, leakage, _ in power.values())
    level_total = sum(total for _, _, total in power.values())
    copies = collections.Counter(cell for cell, _, _ in power.values())
    return kinds, level_leakage, level_total, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SPARES", "POWER"),
                        help="a level's design name, its spare list from scripts/spare_cells.py and "
                             "power/instances.tsv of its sign-off; repeat for each level")
    args = parser.parse_args()

    try:
        levels = {name: price(name, spares, power) for name, spares, power in args.level}
    except Unreadable as error:
        print(f"FAIL spare_power: {error}")
        return 1

    print(f"{'Level':<14}{'Kind':<12}{'Cells':>7}{'Leakage uW':>12}{'Share':>8}{'Total uW':>11}{'Share':>8}")
    sums = {}
    for name, (kinds, level_leakage, level_total, _) in levels.items():
        rows = [(KINDS[kind], *kinds[kind]) for kind in KINDS if kind in kinds]
        count = sum(row[1] for row in rows)
        leakage = sum(row[2] for row in rows)
        total = sum(row[3] for row in rows)
        sums[name] = (count, leakage, total)
        for title, cells, kind_leakage, kind_total in rows:
            print(f"{name:<14}{title:<12}{cells:>7}{kind_leakage * 1e6:>12.3f}{'':>8}{kind_total * 1e6:>11.3f}")
        print(f"{name:<14}{'All':<12}{count:>7}{leakage * 1e6:>12.3f}{leakage / level_leakage:>8.2%}"
              f"{total * 1e6:>11.3f}{total / level_total:>8.2%}")

    # Whole design, each level once for every copy above it
    roots = [name for name in levels if not any(name in levels[other][3] for other in levels if other != name)]
    for root in roots:
        copies = {root: 1}
        pending = [root]
        while pending:
            parent = pending.pop()
            for child in levels:
                if child != parent and levels[parent][3].get(child):
                    copies[child] = copies.get(child, 0) + copies[parent] * levels[parent][3][child]
                    pending.append(child)
        if len(copies) < 2:
            continue
        count = sum(copies[name] * sums[name][0] for name in copies)
        leakage = sum(copies[name] * sums[name][1] for name in copies)
        total = sum(copies[name] * sums[name][2] for name in copies)
        held = " and ".join(f"{copies[name]} x {name}" for name in copies if name != root)
        print(f"{root} with {held}: {count:,} spares, leakage {leakage * 1e6:.3f} uW, total {total * 1e6:.3f} uW")
    print("The clock power that the spare flip-flops' pins load is booked to the tree's buffers, not to the spares.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
