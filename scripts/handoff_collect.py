"""Gathers the routed top's views into the hand-off folder and writes its manifest."""

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

TOP = "azalea_cpr"
TILE = "cpr_tile"
SRAM = "fakeram7_64x256"

# Views: file in the set, file in the build, corner, mode, what it was written from
VIEWS = [
    (f"{TOP}.gds", f"{TOP}/7_final.gds", "all", "all",
     f"{TOP}/7_final.def streamed by KLayout (flow/common/stream.py) with the cells' GDS and {TILE}/7_final.gds"),
    (f"{TOP}.lef", f"{TOP}/8_abstract.lef", "all", "all",
     f"{TOP}/7_final.odb by flow/top/abstract.tcl, obstructions cut back to the L"),
    (f"{TOP}_ss.lib", f"{TOP}/8_abstract_ss.lib", "SS", "func",
     f"{TOP}/7_final.odb and 7_final.spef with 8_abstract.sdc, by flow/top/abstract.tcl"),
    (f"{TOP}_tt.lib", f"{TOP}/8_abstract_tt.lib", "TT", "func",
     f"{TOP}/7_final.odb and 7_final.spef with 8_abstract.sdc, by flow/top/abstract.tcl"),
    (f"{TOP}_ff.lib", f"{TOP}/8_abstract_ff.lib", "FF", "func",
     f"{TOP}/7_final.odb and 7_final.spef with 8_abstract.sdc, by flow/top/abstract.tcl"),
    (f"{TOP}.v", f"{TOP}/7_final.v", "all", "all",
     f"{TOP}/6_2_eco.odb by flow/top/finish.tcl, instances of {TILE} and {SRAM} as black boxes"),
    (f"{TILE}.v", f"{TILE}/7_final.v", "all", "all",
     f"{TILE}/6_route.odb by flow/tile/finish.tcl"),
    (f"{TOP}.spef", f"{TOP}/7_final.spef", "all", "all",
     f"{TOP}/7_final.odb by flow/top/finish.tcl, with the platform's extraction rules (one set for every corner)"),
    (f"{TILE}.spef", f"{TILE}/7_final.spef", "all", "all",
     f"{TILE}/7_final.odb by flow/tile/finish.tcl, the same rules"),
    (f"{TOP}.func.sdc", f"{TOP}/8_func.sdc", "all", "func",
     f"constraints/{TOP}.func.sdc on {TOP}/7_final.odb by flow/top/handoff_sdc.tcl"),
    (f"{TOP}.shift.sdc", f"{TOP}/8_shift.sdc", "all", "shift",
     f"constraints/{TOP}.shift.sdc on {TOP}/7_final.odb by flow/top/handoff_sdc.tcl"),
]

# Operating point of a Liberty view, from its own header
def operating_point(path):
    text = path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"handoff: {path} states no nominal voltage and temperature")
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--commit", required=True)
parser.add_argument("--checkout", required=True)
args = parser.parse_args()

# Every view must be there and hold something
missing = []
for name, source, *_ in VIEWS:
    path = args.build / source
    if not path.is_file() or path.stat().st_size == 0:
        missing.append(str(path))
if missing:
    for path in missing:
        print(f"handoff: FAIL {path} is missing or empty")
    sys.exit(1)

if args.out.exists():
    shutil.rmtree(args.out)
args.out.mkdir(parents=True)

rows = []
for name, source, corner, mode, origin in VIEWS:
    target = args.out / name
    shutil.copyfile(args.build / source, target)
    if name.endswith(".lib"):
        corner = f"{corner} ({operating_point(target)})"
    rows.append((name, sha256(target), target.stat().st_size, corner, mode, origin))
    print(f"handoff: {name} from {source}")

# SRAM instances, which the GDS holds as empty cells
netlist = (args.out / f"{TOP}.v").read_text()
srams = sorted(name.lstrip("\\") for name in re.findall(rf"^\s*{SRAM}\s+(\S+)\s*\(", netlist, re.M))
if not srams:
    sys.exit(f"handoff: the netlist holds no {SRAM} instance")

lines = [
    "Azalea-CPR hand-off set",
    "",
    f"design: {TOP}",
    f"layout built from commit: {args.commit}",
    f"set gathered at commit: {args.checkout}",
    f"build folder: {args.build.resolve()}",
    "",
    "file  sha256  bytes  corner  mode  written from",
]
for name, digest, size, corner, mode, origin in rows:
    lines.append(f"{name}  {digest}  {size}  {corner}  {mode}  {origin}")
lines += [
    "",
    f"The GDS holds the {len(srams)} SRAMs as instances of an empty cell {SRAM}, because the",
    "ASAP7 platform ships only an abstract of this SRAM and no layout. Before the DSP's GDS",
    f"is merged, a layout of {SRAM} must be put in place of that empty cell, matching the",
    f"platform's {SRAM}.lef in size, pins and obstructions. Its timing comes from the",
    f"platform's {SRAM}.lib, which is typical only, so the models' figures on paths through",
    "the SRAMs are estimates. The SRAM instances of the netlist:",
    *(f"  {name}" for name in srams),
    "",
    f"The netlist {TOP}.v instantiates {TILE} and {SRAM} as black boxes. {TILE}.v is the",
    f"tile's netlist, and {TILE}.spef its parasitics, for a flat analysis with {TOP}.spef.",
    "The Liberty views hold the functional mode only. Both SDC files keep the budgets at",
    "the mean clock arrival of the registers, each resolved to a reference register.",
]
(args.out / "manifest.txt").write_text("\n".join(lines) + "\n")
print(f"handoff: {len(rows)} views and manifest.txt in {args.out}")
