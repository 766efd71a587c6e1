#!/usr/bin/env python3
"""The touched paths' slack on the release and after the ECO, side by side."""

import re
import sys


def read(path):
    rows = {}
    for line in open(path):
        kind, name, setup, hold = line.split()
        rows[(kind, name)] = (setup, hold)
    return rows


def group(key):
    kind, name = key
    return (kind, re.sub(r"\[\d+\]", "[*]", name) if kind == "endpoint" else name)


def worst(values):
    numbers = [float(value) for value in values if value not in ("-", None)]
    return f"{min(numbers):.1f}" if numbers else "-"


release = read(sys.argv[1])
eco = read(sys.argv[2])
groups = {}
for key in list(release) + [key for key in eco if key not in release]:
    entry = groups.setdefault(group(key), [[], [], [], [], 0])
    before = release.get(key, (None, None))
    after = eco.get(key, (None, None))
    for index, value in enumerate(before + after):
        entry[index].append(value)
    entry[4] += 1

print(f"{'':8} {'endpoints or net':40} {'count':>5} {'setup 2.1':>10} {'setup 2.2':>10} {'hold 2.1':>9} {'hold 2.2':>9}")
for (kind, name), (setup_before, hold_before, setup_after, hold_after, count) in groups.items():
    print(f"{kind:8} {name:40} {count:5} {worst(setup_before):>10} {worst(setup_after):>10} "
          f"{worst(hold_before):>9} {worst(hold_after):>9}")
