#!/usr/bin/env python3
"""Wire length and vias by layer of some nets, in two DEFs side by side."""

import argparse
import re
from collections import defaultdict


def read_nets(path, names):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    body = text[start.end():text.index("END NETS\n", start.end())]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wanted = {name.replace("\\", ""): name for name in names}
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        key = match.group(1).replace("\\", "")
        if key not in wanted:
            continue
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            layer = segment.split()[0]
            points = []
            last = [None, None]
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = [x, y]
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            via = re.search(r"\)\s+(\S+)\s*$", segment.strip())
            if via and not via.group(1).startswith(("RECT", "(")):
                vias[via.group(1)] += 1
        found[key] = (lengths, vias)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="a file of net names, one a line")
    parser.add_argument("--removed", help="a file of nets that the ECO removed")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if args.removed:
        names += [line.strip() for line in open(args.removed) if line.strip()]
    start = read_nets(args.start, names)
    final = read_nets(args.final, names)
    layers = set()
    print(f"{'net':32} {'wire um before':>15} {'wire um after':>14}  layers before -> after")
    for name in names:
        key = name.replace("\\", "")
        before = start.get(key, ({}, {}))
        after = final.get(key, ({}, {}))
        used_before = sorted(set(before[0]) | {via for via in before[1]})
        used_after = sorted(set(after[0]) | {via for via in after[1]})
        layers.update(used_before, used_after)
        print(f"{key:32} {sum(before[0].values()):15.2f} {sum(after[0].values()):14.2f}  "
              f"{' '.join(used_before) or '-'} -> {' '.join(used_after) or '-'}")
    metal = sorted({layer for layer in layers if re.fullmatch(r"M\d+", layer)})
    print(f"metal layers of the changed nets: {' '.join(metal)}")


if __name__ == "__main__":
    main()
