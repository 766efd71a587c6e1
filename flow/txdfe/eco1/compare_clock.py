#!/usr/bin/env python3
"""Clock nets' wiring of two DEFs, net for net; nets that gained a sink may differ."""

import argparse
import re
import sys


def clock_nets(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    body = text[start.end():text.index("END NETS\n", start.end())]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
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
    parser.add_argument("--gained", nargs="*", default=[], help="clock nets that gained a sink")
    args = parser.parse_args()

    start = clock_nets(args.start)
    final = clock_nets(args.final)
    faults = []
    changed = []
    if not start:
        faults.append("no clock net in the start DEF")
    for name, (wiring, pins) in start.items():
        if name not in final:
            faults.append(f"{name} is gone")
            continue
        final_wiring, final_pins = final[name]
        if final_wiring == wiring and final_pins == pins:
            continue
        changed.append(name)
        if name not in args.gained:
            faults.append(f"{name} changed its wiring or sinks")
        elif not set(pins) <= set(final_pins):
            faults.append(f"{name} lost a sink")
    for name in sorted(set(final) - set(start)):
        faults.append(f"{name} is a new clock net")
    for name in args.gained:
        if name not in changed:
            faults.append(f"{name} should have gained a sink")
    print(f"clock nets {len(start)}: {len(start) - len(changed)} unchanged, changed {len(changed)}: {' '.join(changed)}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("pass: every other clock net's wiring as at the start")


if __name__ == "__main__":
    main()
