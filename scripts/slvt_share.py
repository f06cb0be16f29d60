#!/usr/bin/env python3
"""Share of SLVT cells at each level and in the whole design, from the levels' DEFs."""

import argparse
import pathlib
import re
import sys

# Cells that count: logic and tie cells. Fill, decap and taps are physical only,
# and macros are counted through their own level or not at all. Spare cells
# are counted apart, so that the share keeps to the cells in use.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_\d+_(\d+|tie)$")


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
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component entry not understood: {' '.join(words[:4])}")
        components.append((words[1], words[2]))
    if len(components) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, the header says {match.group(1)}")
    return components


def level_counts(components, classes, level_names):
    """Cells and SLVT cells, spares and SLVT spares, and the blocks below."""
    counts = [0, 0, 0, 0]
    children = {}
    for name, master in components:
        kind = classes.get(master)
        if kind is None:
            raise Unreadable(f"master {master} is in no LEF given")
        if master in level_names:
            children[master] = children.get(master, 0) + 1
        elif kind in COUNTED_CLASSES:
            threshold = THRESHOLD.search(master)
            if not threshold:
                raise Unreadable(f"no threshold voltage in the name of {master}")
            spare = 2 if SPARE.match(name) else 0
            counts[spare] += 1
            counts[spare + 1] += threshold.group(1) == "SL"
        elif kind not in PHYSICAL_CLASSES and not kind.startswith("BLOCK"):
            raise Unreadable(f"master {master} has class {kind}, which is not sorted")
    return counts, children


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
            counts, children = own[name]
            counts = list(counts)
            for child, copies in children.items():
                counts = [mine + copies * theirs for mine, theirs in zip(counts, total(child))]
            totals[name] = counts
        return totals[name]

    instantiated = {child for _, children in own.values() for child in children}
    roots = [name for name in names if name not in instantiated]

    print(f"{'Level':<18}{'Cells':>10}{'SLVT':>10}{'Share':>9}{'Spares':>9}{'Spare SLVT':>12}  Blocks")
    rows = [(name, *own[name]) for name in names]
    rows += [(f"{root} (all)", total(root), {}) for root in roots if own[root][1]]
    failed = 0
    for name, (cells, slvt, spares, spare_slvt), children in rows:
        share = 100.0 * slvt / cells if cells else 0.0
        blocks = " ".join(f"{copies} x {child}" for child, copies in children.items())
        print(f"{name:<18}{cells:>10,}{slvt:>10,}{share:>8.1f}%{spares:>9,}{spare_slvt:>12,}  {blocks}")
    print()
    print("Spare cells are left out of the cells and the share.")
    print()
    for name, (cells, slvt, spares, spare_slvt), _ in rows:
        if not cells:
            print(f"FAIL slvt_share {name}: no cells counted")
            failed += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} slvt_share {name}: {share:.1f}% of {cells:,} cells, limit {args.limit:g}%")

    # A spare left out of the share must not be an SLVT cell.
    for name, (_, _, spares, spare_slvt), _ in rows:
        verdict = "PASS" if not spare_slvt else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} slvt_share spares {name}: {spare_slvt} of {spares:,} spare cells are SLVT, limit 0")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
