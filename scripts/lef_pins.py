#!/usr/bin/env python3
"""Outline and pins of a macro's LEF, as a table, and their comparison.

The table has one line for the macro's outline, one for each pin shape and
one for each obstruction, sorted, so that two LEFs of the same macro compare
line by line.
"""

import argparse
import re
import sys
from pathlib import Path


def read_table(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if not found:
        sys.exit(f"lef_pins: no macro {macro} in {path}")
    body = found.group(1)

    header = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        line = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        header[key] = " ".join(line.group(1).split()) if line else "-"
    lines = ["outline " + " | ".join(f"{key} {value}" for key, value in header.items())]

    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        kind = f"{direction.group(1) if direction else '-'} {use.group(1) if use else '-'}"
        shapes = list(shapes_of(pin_body))
        if not shapes:
            lines.append(f"pin {name} {kind} no shape")
        lines.extend(f"pin {name} {kind} {shape}" for shape in shapes)

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    if obstruction:
        lines.extend(f"obs {shape}" for shape in shapes_of(obstruction.group(1)))
    return sorted(lines)


def shapes_of(text):
    layer = "-"
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            corners = " ".join(f"{float(value):.3f}" for value in words[-4:])
            yield f"{layer} {corners}"
        elif words[0] == "POLYGON":
            points = " ".join(f"{float(value):.3f}" for value in words[1:])
            yield f"{layer} polygon {points}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="LEF to read")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--write", type=Path, help="write the table here")
    parser.add_argument("--source", default="", help="what the LEF is, for the table's first line")
    parser.add_argument("--reference", type=Path, help="table to compare the LEF with")
    args = parser.parse_args()

    table = read_table(args.lef, args.macro)
    if args.write:
        header = f"# Outline and pins of {args.macro}{', ' + args.source if args.source else ''}, written by scripts/lef_pins.py"
        args.write.write_text("\n".join([header] + table) + "\n")
        print(f"lef_pins: {len(table)} lines of {args.macro} written to {args.write}")
    if not args.reference:
        return 0

    reference = [line for line in args.reference.read_text().splitlines() if not line.startswith("#")]
    pins = {line.split()[1] for line in reference if line.startswith("pin ")}
    missing = sorted(set(reference) - set(table))
    added = sorted(set(table) - set(reference))
    for line in missing[:20]:
        print(f"  only in {args.reference}: {line}")
    for line in added[:20]:
        print(f"  only in {args.lef}: {line}")
    differing = {line.split()[1] for line in missing + added if line.startswith("pin ")}
    outline = not any(line.startswith(("outline", "obs")) for line in missing + added)
    print(f"{'PASS' if outline else 'FAIL'} lef_outline {args.macro}: outline and obstructions "
          f"{'equal' if outline else 'differ from'} {args.reference}")
    print(f"{'FAIL' if differing else 'PASS'} lef_pins {args.macro}: {len(differing)} of {len(pins)} pins differ "
          f"from {args.reference}{' (' + ' '.join(sorted(differing)[:8]) + ')' if differing else ''}")
    return 0 if outline and not differing else 1


if __name__ == "__main__":
    sys.exit(main())
