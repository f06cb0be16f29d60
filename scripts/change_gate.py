#!/usr/bin/env python3
"""Copy a netlist with the gate that drives one register's D pin swapped for another."""

import argparse
import re
import sys

# Cells with the same pins and a different function
SWAPS = {
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "AND3x1": "OR3x1",
    "OR3x1": "AND3x1",
    "NAND2x1": "NOR2x1",
    "NOR2x1": "NAND2x1",
    "AO21x2": "OA21x2",
    "OA21x2": "AO21x2",
    "XOR2x1": "XNOR2x1",
    "XNOR2x1": "XOR2x1",
    "XOR2x2": "XNOR2x2",
    "XNOR2x2": "XOR2x2",
}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", required=True, help="register name as in the RTL, such as g_lane[0].u_derotator.u[15]")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]

    # The register's data net
    data_net = None
    for match, pins in instances:
        name = match.group(2).lstrip("\\")
        if (name == args.register or name.startswith(args.register + "$")) and "D" in pins:
            data_net = pins["D"]
            break
    if data_net is None:
        sys.exit(f"change_gate: no register {args.register} with a D pin in {args.netlist}")

    # Its driver, and the swap
    for match, pins in instances:
        if pins.get("Y") != data_net:
            continue
        cell = match.group(1)
        base, _, library = cell.partition("_")
        if base not in SWAPS:
            sys.exit(f"change_gate: {match.group(2)} ({cell}) drives {args.register}, and no cell of the same pins is listed for it")
        changed = f"{SWAPS[base]}_{library}"
        start = match.start(1)
        text = text[:start] + changed + text[start + len(cell):]
        open(args.output, "w").write(text)
        print(f"change_gate: {match.group(2)} from {cell} to {changed}, the driver of {args.register} (net {data_net})")
        return
    sys.exit(f"change_gate: no cell output drives net {data_net} of {args.register}")


if __name__ == "__main__":
    main()
