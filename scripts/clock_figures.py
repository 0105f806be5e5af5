#!/usr/bin/env python3
"""Insertion delay and spread at the port registers, from the clock reports of each corner."""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+port registers lie within ([\d.]+) ns of the mean latency ([\d.]+) ns \(limit ([\d.]+)\)")

failures = []
figures = []
for path in sys.argv[1:]:
    corner = re.search(r"clock_(\w+)\.txt$", path)
    if corner is None or not Path(path).is_file():
        sys.exit(f"clock: no clock report {path}")
    found = 0
    for line in Path(path).read_text().splitlines():
        if match := LINE.match(line):
            clock, spread, mean, limit = match[1], *map(float, match.groups()[1:])
            found += 1
            figures.append(f"{clock} {corner[1]} {mean:.3f} ns, within {spread:.3f} of {limit:.3f}")
            if spread > limit:
                failures.append(f"{clock} at {corner[1]}: port registers {spread:.3f} ns from the mean, limit {limit:.3f}")
    if found < 2:
        sys.exit(f"clock: {path} gives {found} of 2 clocks")
for failure in failures:
    print(f"clock: FAIL {failure}")
print(f"clock: port registers, mean insertion and spread: {'; '.join(figures)}")
sys.exit(1 if failures else 0)
