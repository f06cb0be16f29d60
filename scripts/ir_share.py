#!/usr/bin/env python3
"""Static IR drop of each level against its share, and of the levels together against the rail limit."""

import argparse
import hashlib
import json
import pathlib
import sys

FIGURE = "ir_drop_pct"


def level_drop(name, path):
    """The level's drop in percent, or the reason there is none."""
    path = pathlib.Path(path)
    if not path.is_file():
        return None, f"no sign-off report ({path} is missing)"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} can't be read: {error}"
    if report.get("name") != name:
        return None, f"{path} is the report of {report.get('name')!r}"
    if "ir" in report.get("not_run", []):
        return None, f"the sign-off run in {path} left out the ir check"
    value = report.get("figures", {}).get(FIGURE)
    if not isinstance(value, (int, float)):
        return None, f"{path} has no figure {FIGURE}"
    return float(value), None


def changed_inputs(path):
    """Inputs of the sign-off run that have changed since, as far as they still exist."""
    report = json.loads(pathlib.Path(path).read_text())
    changed = []

    def walk(entries, prefix):
        for key, value in entries.items():
            name = f"{prefix}{key}"
            if isinstance(value, dict):
                walk(value, f"{name}/")
            elif isinstance(value, str) and pathlib.Path(name).is_file():
                if hashlib.sha256(pathlib.Path(name).read_bytes()).hexdigest() != value:
                    changed.append(name)

    walk(report.get("inputs", {}), "")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                        help="a level's sign-off name and its report.json; repeat for each level")
    parser.add_argument("--share", type=float, required=True, help="each level's share of the limit, in percent")
    parser.add_argument("--limit", type=float, required=True, help="limit per rail for the levels together, in percent")
    args = parser.parse_args()

    failed = 0
    drops = []
    for name, path in args.level:
        drop, reason = level_drop(name, path)
        if drop is None:
            print(f"FAIL ir_drop {name}: {reason}")
            failed += 1
            continue
        drops.append(drop)
        verdict = "PASS" if drop <= args.share else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} ir_drop {name}: {drop:.2f}%, share {args.share:g}%")
        changed = changed_inputs(path)
        if changed:
            print(f"note: {len(changed)} inputs of that run have changed since, such as {changed[0]}")

    # A tile's drop adds to the top's along the rail, and each level's figure is
    # its worse rail, so the sum bounds both VDD and VSS.
    if len(drops) == len(args.level):
        total = sum(drops)
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} ir_drop all levels: {total:.2f}%, limit {args.limit:g}% per rail")
    else:
        print(f"FAIL ir_drop all levels: {len(args.level) - len(drops)} of {len(args.level)} levels have no figure")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
