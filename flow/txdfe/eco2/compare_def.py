#!/usr/bin/env python3
"""Two DEFs compared: every cell with its master and place, and the wiring and
sinks of every clock net."""

import argparse
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"END {name}\n", start.end())]


def components(text):
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    return cells


def clock_nets(text):
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", section(text, "NETS"), re.M | re.S):
        entry = match.group(2)
        if "+ USE CLOCK" not in entry:
            continue
        wiring = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[:entry.find("+")])
        nets[match.group(1)] = (" ".join(wiring.split()), sorted(pins))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    start_text = open(args.start).read()
    final_text = open(args.final).read()
    faults = []

    # cells: none added, removed, moved or resized
    start = components(start_text)
    final = components(final_text)
    if not start:
        faults.append("no cell in the start DEF")
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            faults.append(f"{len(names)} cells {label}: {' '.join(names[:5])}")
    print(f"cells {len(start)}: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")

    # clock nets: the same wiring and sinks
    start_clocks = clock_nets(start_text)
    final_clocks = clock_nets(final_text)
    if not start_clocks:
        faults.append("no clock net in the start DEF")
    changed = [name for name in start_clocks if final_clocks.get(name) != start_clocks[name]]
    new = sorted(set(final_clocks) - set(start_clocks))
    for name in changed:
        faults.append(f"clock net {name} changed its wiring or sinks" if name in final_clocks else f"clock net {name} is gone")
    for name in new:
        faults.append(f"clock net {name} is new")
    print(f"clock nets {len(start_clocks)}: changed {len(changed)}, new {len(new)}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("pass: every cell in its place with its master, every clock net's wiring as at the start")


if __name__ == "__main__":
    main()
