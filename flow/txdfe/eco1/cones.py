#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated with the same random values on every register,
port and hardened block output. A register of the new netlist whose next
state differs from the old one's, or which the old one lacks, is changed. Its
fan-in cone is copied from the new netlist back to the first nets whose
values an old net already carries, so that existing logic is reused.
"""

import argparse
import gzip
import json
import random
import subprocess
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False}
    if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
        cell["sequential"] = True
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        end = body.find("\n    }", match.end())
        segment = body[match.end():end if end != -1 else len(body)]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", segment)
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(expression):
    if "^" in expression:
        raise ValueError(f"xor in liberty function {expression}")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return eval("lambda v: (" + python + ") & MASK", {"MASK": MASK})

def smt_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()]|[01]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            value = disjunction()
            position += 1
            return value
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        return inputs[token]

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def disjunction():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return disjunction()


class Prover:
    """Both netlists as one formula over shared sources, asked pair by pair."""

    def __init__(self, library, netlists):
        self.library = library
        self.netlists = netlists
        self.names = {}
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.calls = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def source(self, key):
        if key not in self.names:
            self.names[key] = f"s{len(self.names)}"
            self.send(f"(declare-const {self.names[key]} Bool)")
        return self.names[key]

    def net(self, side, net):
        key = (side, net)
        if key in self.names:
            return self.names[key]
        netlist = self.netlists[side]
        if net == "const0":
            return "false"
        if net == "const1":
            return "true"
        if net in netlist.assigns:
            name = self.net(side, netlist.assigns[net])
            self.names[key] = name
            return name
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.names:
                stack.pop()
                continue
            if current in netlist.assigns:
                target = netlist.assigns[current]
                if target in ("const0", "const1") or (side, target) in self.names:
                    self.names[(side, current)] = self.net(side, target)
                    stack.pop()
                else:
                    stack.append(target)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                port = current.split("[")[0]
                if netlist.ports.get(port) == "input" or netlist.ports.get(current) == "input":
                    self.names[(side, current)] = self.source(("port", current))
                else:
                    self.names[(side, current)] = "false"
                stack.pop()
                continue
            name, pin = driver
            master = netlist.masters[name]
            cell = self.library.get(master)
            if cell is None:
                self.names[(side, current)] = self.source(("block", name, pin))
                stack.pop()
                continue
            if cell["sequential"]:
                state = self.source(("register", name))
                self.names[(side, current)] = f"(not {state})" if pin == "QN" else state
                if pin == "GCLK":
                    self.names[(side, current)] = self.source(("gate", name))
                stack.pop()
                continue
            pending = []
            inputs = {}
            for input_pin in cell["inputs"]:
                nets = netlist.instances[name].get(input_pin, [])
                input_net = nets[0] if nets else "const0"
                if input_net in ("const0", "const1"):
                    inputs[input_pin] = "false" if input_net == "const0" else "true"
                elif (side, input_net) in self.names:
                    inputs[input_pin] = self.names[(side, input_net)]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            variable = f"g{len(self.names)}"
            self.send(f"(declare-const {variable} Bool)")
            self.send(f"(assert (= {variable} {smt_function(cell['outputs'][pin], inputs)}))")
            self.names[(side, current)] = variable
            stack.pop()
        return self.names[key]

    def equal(self, new_net, old_net):
        left = self.net("new", new_net)
        right = self.net("old", old_net)
        self.calls += 1
        self.send(f"(push)\n(assert (xor {left} {right}))\n(check-sat)\n(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit(f"prover answered {answer!r} for {new_net} against {old_net}")
        return answer == "unsat"

# verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path, library, partitions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = {}
        self.masters = {}
        self.widths = {}
        self.ports = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.assigns = {}
        self.partition_ports = partitions
        statements = text.split(";")
        for statement in statements:
            tokens = list(tokens_of(statement))
            if not tokens:
                continue
            kind, word = tokens[0]
            if word == "module":
                continue
            if word in ("input", "output", "wire", "inout"):
                self.declare(word, tokens[1:])
            elif word == "assign":
                self.parse_assign(tokens[1:])
            elif word == "endmodule":
                continue
            elif kind == "id" and len(tokens) > 2 and tokens[1][0] == "id":
                self.parse_instance(tokens, library)

    def declare(self, word, tokens):
        width = None
        position = 0
        if tokens and tokens[0] == ("sym", "["):
            msb = tokens[1][1]
            lsb = tokens[3][1]
            width = (msb, lsb)
            position = 5
        names = [value for kind, value in tokens[position:] if kind == "id"]
        for name in names:
            self.widths[name] = width
            if word in ("input", "output"):
                self.ports[name] = word

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, tokens, position):
        kind, value = tokens[position]
        if (kind, value) == ("sym", "{"):
            items = []
            position += 1
            while tokens[position] != ("sym", "}"):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                items.extend(part)
            return items, position + 1
        if kind == "const":
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        if kind == "id":
            if position + 1 < len(tokens) and tokens[position + 1] == ("sym", "["):
                index = tokens[position + 2][1]
                return [f"{value}[{index}]"], position + 4
            return self.bits(value), position + 1
        raise ValueError(f"unexpected token {value}")

    def parse_assign(self, tokens):
        equal = tokens.index(("sym", "="))
        left, _ = self.expression(tokens[:equal], 0)
        right, _ = self.expression(tokens[equal + 1:], 0)
        for target, source in zip(left, right):
            self.assigns[target] = source

    def parse_instance(self, tokens, library):
        master = tokens[0][1]
        name = tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ("sym", "."):
                pin = tokens[position + 1][1]
                position += 3
                if tokens[position] == ("sym", ")"):
                    pins[pin] = []
                    position += 1
                    continue
                nets, position = self.expression(tokens, position)
                pins[pin] = nets
                position += 1
            else:
                position += 1
        self.instances[name] = pins
        self.masters[name] = master
        cell = library.get(master)
        for pin, nets in pins.items():
            if cell is not None:
                output = pin in cell["outputs"]
            else:
                output = pin in self.partition_ports.get(master, {}).get("outputs", set())
            count = len(nets)
            for offset, net in enumerate(nets):
                bit = f"{pin}[{count - 1 - offset}]" if count > 1 else pin
                if output:
                    self.driver[net] = (name, bit)
                else:
                    self.sinks[net].append((name, bit))


def source_value(key):
    generator = random.Random(key)
    return generator.getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {"const0": 0, "const1": MASK}
        self.functions = {}
        sys.setrecursionlimit(100000)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master]["outputs"][pin])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        if net in netlist.assigns:
            result = self.value(netlist.assigns[net])
        elif net in netlist.driver:
            name, pin = netlist.driver[net]
            master = netlist.masters[name]
            cell = self.library.get(master)
            if cell is None:
                result = source_value(f"block {name} {pin}")
            elif cell["sequential"]:
                state = source_value(f"register {name}")
                result = (~state & MASK) if pin in ("QN",) else state
                if pin in ("GCLK",):
                    result = source_value(f"gate {name}")
            else:
                inputs = {}
                for input_pin in cell["inputs"]:
                    nets = netlist.instances[name].get(input_pin, [])
                    inputs[input_pin] = self.value(nets[0]) if nets else 0
                result = self.function(master, pin)(inputs)
        elif netlist.ports.get(net.split("[")[0]) == "input" or netlist.ports.get(net) == "input":
            result = source_value(f"port {net}")
        else:
            result = 0
        self.values[net] = result
        return result


def data_pin(cell):
    for pin in ("D",):
        if pin in cell["inputs"]:
            return pin
    return None


def registers(netlist, library):
    found = {}
    for name, master in netlist.masters.items():
        cell = library.get(master)
        if cell is not None and cell["sequential"] and data_pin(cell):
            nets = netlist.instances[name].get(data_pin(cell), [])
            found[name] = nets[0] if nets else "const0"
    return found


def tcl_reference(reference):
    kind = next(iter(reference))
    if kind == "inst":
        return "{inst {%s} %s}" % (reference["inst"], reference["pin"])
    return "{%s {%s}}" % (kind, reference[kind])


def write_tcl(result, path):
    with open(path, "w") as out:
        out.write("# generated by flow/txdfe/eco1/cones.py\n")
        out.write("set eco_cells {\n")
        for cell in result["cells"]:
            inputs = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in cell["inputs"].items())
            outputs = " ".join(f"{pin} {net}" for pin, net in cell["outputs"].items())
            out.write(f"  {{{cell['name']} {cell['master']} {{{inputs}}} {{{outputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register in result["registers"]:
            output = register.get("output") or {}
            output_text = f"{output['pin']} {output['net']}" if output else ""
            out.write(f"  {{{{{register['name']}}} {register['master']} {int(register['new'])} "
                      f"{tcl_reference(register['D'])} {{{output_text}}}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--block-lef", nargs="+", required=True, help="MASTER=LEF of each hardened block")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that the layout adds, such as scan outputs")
    parser.add_argument("--def", dest="def_file", help="the old layout, to reuse the nearest of equal nets")
    parser.add_argument("--near", nargs="*", default=[], help="NEW_REGISTER=OLD_REGISTER whose place it takes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same patch as Tcl lists")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    blocks = {}
    for entry in args.block_lef:
        master, path = entry.split("=", 1)
        outputs = set()
        for pin, direction in re.findall(r"\n\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", open(path).read(), re.S):
            if direction == "OUTPUT":
                outputs.add(pin.split("[")[0])
        blocks[master] = {"outputs": outputs}
    old = Netlist(args.old, library, blocks)
    new = Netlist(args.new, library, blocks)
    old_sim = Simulator(old, library)
    new_sim = Simulator(new, library)

    # changed and new registers, and outputs that changed
    old_registers = registers(old, library)
    new_registers = registers(new, library)
    changed = []
    added = []
    for name, net in sorted(new_registers.items()):
        if name not in old_registers:
            added.append(name)
        elif new_sim.value(net) != old_sim.value(old_registers[name]):
            changed.append(name)
    removed = sorted(set(old_registers) - set(new_registers))
    outputs = [port for port, kind in new.ports.items() if kind == "output" and port not in args.inserted]
    changed_outputs = []
    for port in outputs:
        for bit in new.bits(port):
            new_net = new.assigns.get(bit, bit)
            old_net = old.assigns.get(bit, bit)
            if new_sim.value(new_net) != old_sim.value(old_net):
                changed_outputs.append(bit)

    # every old net's value, for reuse; equal values are proved before use
    by_value = defaultdict(list)
    for net in list(old.driver) + list(old.assigns):
        value = old_sim.value(net)
        if value in (0, MASK):
            continue
        by_value[value].append(net)

    # registers whose cone reaches an added register may differ only where
    # random values seldom go (an address decode), so those are proved
    prover = Prover(library, {"old": old, "new": new})
    added_outputs = set()
    for name in added:
        for pin, nets in new.instances[name].items():
            if pin in library[new.masters[name]]["outputs"] and nets:
                added_outputs.add(nets[0])

    def cone_has(net, targets):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in targets:
                return True
            if current in new.assigns:
                stack.append(new.assigns[current])
                continue
            driver = new.driver.get(current)
            if driver is None:
                continue
            cell = library.get(new.masters[driver[0]])
            if cell is None or cell["sequential"]:
                continue
            for input_pin in cell["inputs"]:
                stack.extend(new.instances[driver[0]].get(input_pin, []))
        return False

    for name, net in sorted(new_registers.items()):
        if name in added or name in changed:
            continue
        if cone_has(net, added_outputs) and not prover.equal(net, old_registers[name]):
            changed.append(name)

    # placement of the old drivers, to pick the nearest of equal nets
    locations = {}
    if args.def_file:
        text = open(args.def_file).read()
        section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
        for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)", section):
            locations[name.replace("\\", "")] = (int(x), int(y))
    near = dict(entry.split("=", 1) for entry in args.near)

    # copy each cone back to reused nets
    cells = []
    new_nets = {}
    reused = {}
    target = [None]

    def old_reference(net):
        net = old.assigns.get(net, net)
        if net in old.driver:
            name, pin = old.driver[net]
            return {"inst": name, "pin": pin}
        return {"port": net}

    def distance(net):
        driver = old.driver.get(old.assigns.get(net, net))
        if driver is None or target[0] not in locations or driver[0] not in locations:
            return 0
        here = locations[driver[0]]
        there = locations[target[0]]
        return abs(here[0] - there[0]) + abs(here[1] - there[1])

    def cover(net):
        if net in ("const0", "const1"):
            return {"tie": int(net[-1])}
        if net in new_nets:
            return {"new": new_nets[net]}
        value = new_sim.value(net)
        source = new.driver.get(net)
        register_output = source is not None and library.get(new.masters[source[0]], {}).get("sequential")
        if register_output and source[0] in added:
            new_nets[net] = "eco1_" + re.sub(r"\W", "_", source[0].split(".")[-1].split("$")[0])
            return {"new": new_nets[net]}
        if net in reused:
            return old_reference(reused[net])
        for candidate in sorted(by_value.get(value, []), key=distance):
            if prover.equal(net, candidate):
                reused[net] = candidate
                return old_reference(candidate)
        if source is None or register_output:
            raise SystemExit(f"no net of the old netlist carries {net}")
        name, pin = source
        master = new.masters[name]
        new_nets[net] = f"eco1_net{len(new_nets)}"
        pins = {}
        for input_pin in library[master]["inputs"]:
            nets = new.instances[name].get(input_pin, [])
            pins[input_pin] = cover(nets[0]) if nets else {"tie": 0}
        outputs_here = {}
        for output_pin in library[master]["outputs"]:
            nets = new.instances[name].get(output_pin, [])
            if nets and nets[0] == net:
                outputs_here[output_pin] = new_nets[net]
        cells.append({"name": f"eco1_cell{len(cells)}", "master": master, "source": name,
                      "inputs": pins, "outputs": outputs_here})
        return {"new": new_nets[net]}

    patch_registers = []
    for name in added + changed:
        target[0] = near.get(name, name)
        d_net = new_registers[name]
        patch_registers.append({"name": name, "master": new.masters[name], "new": name in added,
                                "D": cover(d_net)})
    for name in added:
        output = None
        for pin, nets in new.instances[name].items():
            if pin in library[new.masters[name]]["outputs"] and nets and nets[0] in new_nets:
                output = {"pin": pin, "net": new_nets[nets[0]]}
        for entry in patch_registers:
            if entry["name"] == name:
                entry["output"] = output

    result = {
        "registers_changed": changed,
        "registers_added": added,
        "registers_removed": removed,
        "outputs_changed": changed_outputs,
        "registers": patch_registers,
        "cells": cells,
        "reused_nets": len(reused),
        "proofs": prover.calls,
    }
    json.dump(result, open(args.out, "w"), indent=1)
    if args.tcl:
        write_tcl(result, args.tcl)
    print(f"registers changed {len(changed)} added {len(added)} removed {len(removed)} "
          f"outputs changed {len(changed_outputs)} cells copied {len(cells)} nets reused {len(reused)}")
    if removed or changed_outputs:
        sys.exit(1)


if __name__ == "__main__":
    main()
