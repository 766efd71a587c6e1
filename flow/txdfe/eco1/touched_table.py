#!/usr/bin/env python3
"""The touched endpoints' slack on the release and after the ECO, side by side."""

import re
import sys


def read(path):
    rows = {}
    for line in open(path):
        pin, setup, hold = line.split()
        rows[pin] = (float(setup), float(hold))
    return rows


def group(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


release = read(sys.argv[1])
eco = read(sys.argv[2])
groups = {}
for pin in sorted(set(release) | set(eco)):
    key = group(pin)
    before = release.get(pin, (None, None))
    after = eco.get(pin, (None, None))
    entry = groups.setdefault(key, [None, None, None, None, 0])
    for index, value in enumerate(before + after):
        if value is not None:
            entry[index] = value if entry[index] is None else min(entry[index], value)
    entry[4] += 1


def cell(value):
    return "-" if value is None else f"{value:.1f}"


print(f"{'endpoints':44} {'count':>5} {'setup 1.0':>10} {'setup 1.1':>10} {'hold 1.0':>9} {'hold 1.1':>9}")
for key, (setup_before, hold_before, setup_after, hold_after, count) in groups.items():
    print(f"{key:44} {count:5} {cell(setup_before):>10} {cell(setup_after):>10} {cell(hold_before):>9} {cell(hold_after):>9}")
