#!/usr/bin/env python3
"""Write simulation models for the ASAP7 cells that some netlists use."""

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.MULTILINE)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.MULTILINE | re.DOTALL)
GUARD = re.compile(r"`ifdef\s+\w+\s*`else\s*`define\s+\w+\s*")


def kit_blocks(kit_dir):
    """Modules and primitives of the kit's RVT models, by name."""
    modules = {}
    primitives = {}
    for path in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [kit_dir / "empty.v"]:
        text = GUARD.sub("", path.read_text())
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = modules if kind == "module" else primitives
            target.setdefault(name, match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    parser.add_argument("--kit", type=pathlib.Path, required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have a model elsewhere")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(netlist.read_text()))
    used -= set(args.skip)

    modules, primitives = kit_blocks(args.kit)

    # Each threshold flavor gets the RVT cell's function under its own name
    out = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(used):
        rvt = re.sub(r"_(L|SL)$", "_R", cell)
        if rvt not in modules:
            missing.append(cell)
            continue
        out += [re.sub(rf"\b{rvt}\b", cell, modules[rvt], count=1), ""]
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")

    body = "\n".join(out)
    for name, text in sorted(primitives.items()):
        if re.search(rf"\b{name}\s*\(", body):
            out += [text, ""]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out))
    print(f"cell_models: {len(used)} cells in {args.output}")


if __name__ == "__main__":
    main()
