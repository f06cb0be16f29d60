#!/usr/bin/env python3
"""Share of SLVT cells at each level and in the whole design, from the levels' DEFs."""

import argparse
import pathlib
import re
import sys

# Cells that count: logic and tie cells. Fill, decap and taps are physical only,
# and macros are counted through their own level or not at all.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return classes


def def_components(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component entry not understood: {' '.join(words[:4])}")
        masters.append(words[2])
    if len(masters) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(masters)} components read, the header says {match.group(1)}")
    return masters


def level_counts(masters, classes, level_names):
    cells = 0
    slvt = 0
    children = {}
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            raise Unreadable(f"master {master} is in no LEF given")
        if master in level_names:
            children[master] = children.get(master, 0) + 1
        elif kind in COUNTED_CLASSES:
            threshold = THRESHOLD.search(master)
            if not threshold:
                raise Unreadable(f"no threshold voltage in the name of {master}")
            cells += 1
            slvt += threshold.group(1) == "SL"
        elif kind not in PHYSICAL_CLASSES and not kind.startswith("BLOCK"):
            raise Unreadable(f"master {master} has class {kind}, which is not sorted")
    return cells, slvt, children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level's design name and its DEF; repeat for each level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    args = parser.parse_args()

    try:
        classes = lef_classes(args.lef)
        names = [name for name, _ in args.level]
        own = {}
        for name, path in args.level:
            if not pathlib.Path(path).is_file():
                raise Unreadable(f"{name}: {path} is missing")
            own[name] = level_counts(def_components(path), classes, names)
    except (Unreadable, OSError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    # Each level counts its own cells and every copy of the levels below it.
    totals = {}

    def total(name):
        if name not in totals:
            cells, slvt, children = own[name]
            for child, copies in children.items():
                child_cells, child_slvt = total(child)
                cells += copies * child_cells
                slvt += copies * child_slvt
            totals[name] = (cells, slvt)
        return totals[name]

    instantiated = {child for _, _, children in own.values() for child in children}
    roots = [name for name in names if name not in instantiated]

    print(f"{'Level':<18}{'Cells':>10}{'SLVT':>10}{'Share':>9}  Blocks")
    rows = [(name, own[name][0], own[name][1], own[name][2]) for name in names]
    rows += [(f"{root} (all)", *total(root), {}) for root in roots if own[root][2]]
    failed = 0
    for name, cells, slvt, children in rows:
        share = 100.0 * slvt / cells if cells else 0.0
        blocks = " ".join(f"{copies} x {child}" for child, copies in children.items())
        print(f"{name:<18}{cells:>10,}{slvt:>10,}{share:>8.1f}%  {blocks}")
    print()
    for name, cells, slvt, _ in rows:
        if not cells:
            print(f"FAIL slvt_share {name}: no cells counted")
            failed += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} slvt_share {name}: {share:.1f}% of {cells:,} cells, limit {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
