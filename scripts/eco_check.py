#!/usr/bin/env python3
"""Holds the ECO's routed DEF to its cell budget and to the base's macros and DMA registers."""
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def components(path):
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        place = PLACE.search(rest)
        cells[name] = (master, place.group(2, 3, 4) if place else None)
    if not cells:
        sys.exit(f"eco check: no components read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base DEF")
    parser.add_argument("eco", help="routed ECO DEF")
    parser.add_argument("--budget", type=int, default=250, help="cells added or moved, at most")
    parser.add_argument("--frozen", action="append", default=[], help="instance pattern that must keep place and master")
    args = parser.parse_args()

    base = components(args.base)
    eco = components(args.eco)

    def is_fill(cells, name):
        return bool(FILL.match(cells[name][0]))

    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    moved = [name for name in eco if name in base and eco[name][1] != base[name][1]]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    logic_added = [name for name in added if not is_fill(eco, name)]
    fill_added = [name for name in added if is_fill(eco, name)]
    logic_removed = [name for name in removed if not is_fill(base, name)]
    fill_removed = [name for name in removed if is_fill(base, name)]

    failures = []
    count = len(logic_added) + len(moved) + len(resized)
    print(f"eco check: {len(logic_added)} cells added, {len(moved)} moved, {len(resized)} resized, "
          f"{len(logic_removed)} removed; fill cells {len(fill_added)} added and {len(fill_removed)} removed")
    if count > args.budget:
        failures.append(f"{count} cells added, moved or resized, over the budget of {args.budget}")

    # MACROS AND FROZEN REGISTERS
    patterns = [re.compile(pattern) for pattern in args.frozen]
    macros = [name for name, (master, _) in base.items() if master.startswith("RM_IHPSG13")]
    frozen = [name for name in base if any(pattern.search(name) for pattern in patterns)]
    if not macros:
        failures.append("the base DEF has no macro")
    for pattern in args.frozen:
        if not any(re.search(pattern, name) for name in base):
            failures.append(f"no base cell matches {pattern}")
    for name in macros + frozen:
        if name not in eco:
            failures.append(f"{name} is gone")
        elif eco[name] != base[name]:
            failures.append(f"{name} changed from {base[name]} to {eco[name]}")
    print(f"eco check: {len(macros)} macros and {len(frozen)} frozen registers compared")

    for failure in failures:
        print(f"eco check: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("eco check: passed")


if __name__ == "__main__":
    main()
