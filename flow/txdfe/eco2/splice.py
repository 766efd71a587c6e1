#!/usr/bin/env python3
"""Splice the routed nets of the scratch DEF into the edited DEF."""

import argparse
import re


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"END {name}\n", start.end())
    return start, end


def entries(body):
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edit = open(args.edit).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]

    # vias that the router made
    start, end = sections(routed, "VIAS") if re.search(r"^VIAS ", routed, re.M) else (None, None)
    new_vias = {}
    if start:
        routed_vias, _ = entries(routed[start.end():end])
        if re.search(r"^VIAS ", edit, re.M):
            edit_start, edit_end = sections(edit, "VIAS")
            edit_vias, _ = entries(edit[edit_start.end():edit_end])
        else:
            edit_vias = {}
        new_vias = {name: text for name, text in routed_vias.items() if name not in edit_vias}
        if new_vias:
            if edit_vias:
                count = int(edit_start.group(1)) + len(new_vias)
                edit = (edit[:edit_start.start()] + f"VIAS {count} ;\n" + edit[edit_start.end():edit_end]
                        + "".join(text.strip("\n") + "\n" for text in new_vias.values()) + edit[edit_end:])
            else:
                components = edit.index("\nCOMPONENTS ")
                edit = (edit[:components + 1] + f"VIAS {len(new_vias)} ;\n"
                        + "".join(text.strip("\n") + "\n" for text in new_vias.values()) + "END VIAS\n\n"
                        + edit[components + 1:])

    # the touched nets, in place of their unrouted entries
    routed_start, routed_end = sections(routed, "NETS")
    routed_nets, _ = entries(routed[routed_start.end():routed_end])
    edit_start, edit_end = sections(edit, "NETS")
    body = edit[edit_start.end():edit_end]
    edit_nets, _ = entries(body)
    for name in names:
        escaped = name
        key = next((key for key in (escaped, re.sub(r"([\[\]])", r"\\\1", name)) if key in edit_nets), None)
        if key is None or key not in routed_nets:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        if "ROUTED" not in routed_nets[key]:
            raise SystemExit(f"splice: net {name} has no wiring in the routed DEF")
        body = body.replace(edit_nets[key], routed_nets[key], 1)
    edit = edit[:edit_start.end()] + body + edit[edit_end:]
    open(args.out, "w").write(edit)
    print(f"spliced {len(names)} nets, {len(new_vias)} new vias")


if __name__ == "__main__":
    main()
