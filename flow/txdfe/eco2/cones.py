#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one, for spares.

Registers of the two netlists pair by name without the suffix that synthesis
adds, since that suffix encodes the reset value. The patch may change the
next state of paired registers only: a register added or removed fails it.
Both netlists are simulated with the same random values on every register,
port and hardened block output. The bits of the revision field are set first,
by moving each changed bit's loads to the other tie of its pair. A register
whose next state still differs is changed, and its data cone is copied from
the new netlist back to the first nets that the old one already carries,
each proved equal with z3.
"""

import argparse
import gzip
import json
import random
import re
import subprocess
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
            cells[match.group(1)] = parse_cell(text[start:position])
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
    if expression.strip() in ("0", "1"):
        constant = 0 if expression.strip() == "0" else MASK
        return lambda v: constant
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


def register_key(name):
    """A register's RTL name: no escapes, and no suffix of synthesis."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name.replace("\\", ""))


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
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.names:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.names[(side, current)] = "false" if current == "const0" else "true"
                stack.pop()
                continue
            if current in netlist.assigns:
                target = netlist.assigns[current]
                if (side, target) in self.names or target in ("const0", "const1"):
                    self.names[(side, current)] = self.net(side, target)
                    stack.pop()
                else:
                    stack.append(target)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                if netlist.is_input(current):
                    self.names[(side, current)] = self.source(("port", current))
                else:
                    self.names[(side, current)] = "false"
                stack.pop()
                continue
            name, pin = driver
            cell = self.library.get(netlist.masters[name])
            if cell is None:
                self.names[(side, current)] = self.source(("block", name, pin))
                stack.pop()
                continue
            if cell["sequential"]:
                if pin == "GCLK":
                    self.names[(side, current)] = self.source(("gate", name))
                else:
                    state = self.source(("register", register_key(name)))
                    self.names[(side, current)] = f"(not {state})" if pin == "QN" else state
                stack.pop()
                continue
            pending = []
            inputs = {}
            for input_pin in cell["inputs"]:
                nets = netlist.instances[name].get(input_pin, [])
                input_net = nets[0] if nets else "const0"
                if (side, input_net) in self.names:
                    inputs[input_pin] = self.names[(side, input_net)]
                elif input_net in ("const0", "const1"):
                    inputs[input_pin] = "false" if input_net == "const0" else "true"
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
        return self.names[(side, net)]

    def equal(self, new_net, old_net):
        return self.equal_form(new_net, self.net("old", old_net))

    def equal_form(self, new_net, right):
        return self.same(self.net("new", new_net), right)

    def same(self, left, right):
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
        self.library = library
        self.instances = {}
        self.masters = {}
        self.widths = {}
        self.ports = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.assigns = {}
        self.partition_ports = partitions
        for statement in text.split(";"):
            tokens = list(tokens_of(statement))
            if not tokens:
                continue
            kind, word = tokens[0]
            if word in ("module", "endmodule"):
                continue
            if word in ("input", "output", "wire", "inout"):
                self.declare(word, tokens[1:])
            elif word == "assign":
                self.parse_assign(tokens[1:])
            elif kind == "id" and len(tokens) > 2 and tokens[1][0] == "id":
                self.parse_instance(tokens)

    def declare(self, word, tokens):
        width = None
        position = 0
        if tokens and tokens[0] == ("sym", "["):
            width = (tokens[1][1], tokens[3][1])
            position = 5
        for kind, value in tokens[position:]:
            if kind != "id":
                continue
            self.widths[value] = width
            if word in ("input", "output"):
                self.ports[value] = word

    def is_input(self, net):
        return self.ports.get(net.split("[")[0]) == "input" or self.ports.get(net) == "input"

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
                return [f"{value}[{tokens[position + 2][1]}]"], position + 4
            return self.bits(value), position + 1
        raise ValueError(f"unexpected token {value}")

    def parse_assign(self, tokens):
        equal = tokens.index(("sym", "="))
        left, _ = self.expression(tokens[:equal], 0)
        right, _ = self.expression(tokens[equal + 1:], 0)
        for target, source in zip(left, right):
            self.assigns[target] = source

    def parse_instance(self, tokens):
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
        cell = self.library.get(master)
        for pin, nets in pins.items():
            if cell is not None:
                output = pin in cell["outputs"]
            else:
                output = pin in self.partition_ports.get(master, set())
            for offset, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - offset}]" if len(nets) > 1 else pin
                if output:
                    self.driver[net] = (name, bit)
                else:
                    self.sinks[net].append((name, bit))

    def output_net(self, name):
        cell = self.library[self.masters[name]]
        for pin in cell["outputs"]:
            nets = self.instances[name].get(pin, [])
            if nets:
                return pin, nets[0]
        return next(iter(cell["outputs"])), None


def source_value(key):
    return random.Random(key).getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {"const0": 0, "const1": MASK}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master]["outputs"][pin])
        return self.functions[key]

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in netlist.assigns:
                target = netlist.assigns[current]
                if target in self.values:
                    self.values[current] = self.values[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.values[current] = source_value(f"port {current}") if netlist.is_input(current) else 0
                stack.pop()
                continue
            name, pin = driver
            master = netlist.masters[name]
            cell = self.library.get(master)
            if cell is None:
                self.values[current] = source_value(f"block {name} {pin}")
            elif cell["sequential"]:
                if pin == "GCLK":
                    self.values[current] = source_value(f"gate {name}")
                else:
                    state = source_value(f"register {register_key(name)}")
                    self.values[current] = (~state & MASK) if pin == "QN" else state
            else:
                inputs = {}
                pending = []
                for input_pin in cell["inputs"]:
                    nets = netlist.instances[name].get(input_pin, [])
                    input_net = nets[0] if nets else "const0"
                    if input_net in self.values:
                        inputs[input_pin] = self.values[input_net]
                    else:
                        pending.append(input_net)
                if pending:
                    stack.extend(pending)
                    continue
                self.values[current] = self.function(master, pin)(inputs)
            stack.pop()
        return self.values[net]


def registers(netlist, library, prefix):
    """Each register's RTL name, with its instance and data net."""
    found = {}
    for name, master in netlist.masters.items():
        cell = library.get(master)
        if cell is None or not cell["sequential"] or "D" not in cell["inputs"] or name.startswith(prefix):
            continue
        nets = netlist.instances[name].get("D", [])
        key = register_key(name)
        if key in found:
            raise SystemExit(f"two registers pair as {key}: {found[key][0]} and {name}")
        found[key] = (name, nets[0] if nets else "const0")
    return found


def revision_pairs(netlist, library, pattern):
    """Each revision bit: its tie cells and the one whose output has loads."""
    bits = defaultdict(dict)
    for name in netlist.masters:
        match = re.fullmatch(pattern, name)
        if match:
            bits[int(match.group("bit"))][match.group("kind")] = name
    pairs = {}
    for bit, cells in sorted(bits.items()):
        if set(cells) != {"high", "low"}:
            raise SystemExit(f"revision bit {bit} has cells {sorted(cells)}, not a high and low pair")
        driving = []
        for kind, name in cells.items():
            pin, net = netlist.output_net(name)
            if net is not None and netlist.sinks.get(net):
                driving.append(kind)
        if len(driving) != 1:
            raise SystemExit(f"revision bit {bit}: {len(driving)} ties drive loads")
        pairs[bit] = {"high": cells["high"], "low": cells["low"], "driving": driving[0]}
    return pairs


GATES = {
    "NAND2x1_ASAP7_75t_R": (lambda x, y: ~(x & y) & MASK, "(not (and {} {}))"),
    "NOR2x1_ASAP7_75t_R": (lambda x, y: ~(x | y) & MASK, "(not (or {} {}))"),
    "XOR2x1_ASAP7_75t_R": (lambda x, y: x ^ y, "(xor {} {})"),
}
INVERTER = "INVx1_ASAP7_75t_R"


def fanin(netlist, library, net, depth, limit):
    """Nets of the combinational cone behind a net, nearest first."""
    found = [net]
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver.get(netlist.assigns.get(current, current))
            if driver is None:
                continue
            cell = library.get(netlist.masters[driver[0]])
            if cell is None or cell["sequential"]:
                continue
            for pin in cell["inputs"]:
                for input_net in netlist.instances[driver[0]].get(pin, []):
                    if input_net not in found and not input_net.startswith("const"):
                        found.append(input_net)
                        following.append(input_net)
        frontier = following
        if len(found) >= limit:
            break
    return found[:limit]


def small_forms(target, candidates, values, nearness, cell_weight):
    """Gates of at most three spare cells over two candidate nets that give the
    target value: (cost, gate, first, invert first, second, invert second,
    invert output). They come in the order of their cells, each weighed as so
    much wire, and the distance of their nets, since those are routed again."""
    forms = []
    target_values = {target: False, ~target & MASK: True}
    for first in candidates:
        if values[first] in target_values:
            invert = target_values[values[first]]
            forms.append((int(invert), None, first, invert, None, False, False))
    for position, first in enumerate(candidates):
        for second in candidates[position + 1:]:
            for gate, (function, _) in GATES.items():
                inversions = [(False, False)] if gate.startswith("XOR") else \
                    [(False, False), (True, False), (False, True), (True, True)]
                for invert_first, invert_second in inversions:
                    x = ~values[first] & MASK if invert_first else values[first]
                    y = ~values[second] & MASK if invert_second else values[second]
                    result = function(x, y)
                    if result in target_values:
                        invert_output = target_values[result]
                        cost = 1 + invert_first + invert_second + invert_output
                        forms.append((cost, gate, first, invert_first, second, invert_second, invert_output))
    def rank(form):
        second = nearness[form[4]] if form[4] else (0, 0)
        return (form[0] * cell_weight + nearness[form[2]][0] + second[0], nearness[form[2]][1] + second[1])

    forms.sort(key=rank)
    return forms


def tcl_reference(reference):
    kind = next(iter(reference))
    if kind == "inst":
        return "{inst {%s} %s}" % (reference["inst"], reference["pin"])
    return "{%s {%s}}" % (kind, reference[kind])


def write_tcl(result, path):
    with open(path, "w") as out:
        out.write("set eco_cells {\n")
        for cell in result["cells"]:
            inputs = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in cell["inputs"].items())
            outputs = " ".join(f"{pin} {net}" for pin, net in cell["outputs"].items())
            out.write(f"  {{{cell['name']} {cell['master']} {{{inputs}}} {{{outputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register in result["registers"]:
            out.write(f"  {{{{{register['instance']}}} {tcl_reference(register['D'])}}}\n")
        out.write("}\n")
        out.write("set eco_revision {\n")
        for move in result["revision_moves"]:
            out.write(f"  {{{move['bit']} {{{move['from']}}} {{{move['to']}}}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--block-lef", nargs="+", required=True, help="MASTER=LEF of each hardened block")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that the layout adds, such as scan outputs")
    parser.add_argument("--def", dest="def_file", help="the old layout, to reuse the nearest of equal nets")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--revision", default=r"(?P<path>.*u_revision\.)g_bit\[(?P<bit>\d+)\]\.u_(?P<kind>high|low)",
                        help="regular expression of a revision tie cell, with groups bit and kind")
    parser.add_argument("--depth", type=int, default=6, help="levels of the old cone searched for a small patch")
    parser.add_argument("--limit", type=int, default=200, help="nets of the old cone searched for a small patch")
    parser.add_argument("--upper-layers", nargs="*", default=[], help="layers that the ECO should leave as they are")
    parser.add_argument("--upper-um", type=float, default=100.0, help="wire in um that a net on those layers is worth")
    parser.add_argument("--cell-um", type=float, default=20.0, help="wire in um that a spare cell is worth")
    parser.add_argument("--forms", type=int, default=200, help="small forms proved at most")
    parser.add_argument("--tries", type=int, default=20, help="nearer copies of a net tried")
    parser.add_argument("--max-cost", type=int, default=3, help="spare cells of a small patch at most")
    parser.add_argument("--expect", nargs="*", help="the registers that the change must touch, by RTL name")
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
        blocks[master] = outputs
    old = Netlist(args.old, library, blocks)
    new = Netlist(args.new, library, blocks)

    # registers pair by RTL name; none may be added or removed
    old_registers = registers(old, library, args.spare_prefix)
    new_registers = registers(new, library, args.spare_prefix)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    for key in added:
        print(f"FAIL: register {key} ({new_registers[key][0]}) is new")
    for key in removed:
        print(f"FAIL: register {key} ({old_registers[key][0]}) is gone")
    renamed = [key for key in new_registers if key in old_registers and new_registers[key][0] != old_registers[key][0]]
    for key in renamed:
        print(f"paired: {old_registers[key][0]} as {new_registers[key][0]}")
    if added or removed:
        sys.exit(1)

    # revision bits: the loads of each changed bit go to the other tie
    old_pairs = revision_pairs(old, library, args.revision)
    new_pairs = revision_pairs(new, library, args.revision)
    if set(old_pairs) != set(new_pairs):
        raise SystemExit(f"revision bits differ: {sorted(old_pairs)} against {sorted(new_pairs)}")
    moves = []
    for bit, pair in old_pairs.items():
        wanted = new_pairs[bit]["driving"]
        if wanted == pair["driving"]:
            continue
        source = pair[pair["driving"]]
        target = pair[wanted]
        pin, net = old.output_net(source)
        target_pin, _ = old.output_net(target)
        old.driver[net] = (target, target_pin)
        moves.append({"bit": bit, "from": source, "to": target, "loads": len(old.sinks[net])})
        print(f"revision bit {bit}: {len(old.sinks[net])} loads from {source} to {target}")

    # registers whose next state differs
    old_sim = Simulator(old, library)
    new_sim = Simulator(new, library)
    changed = [key for key in sorted(new_registers)
               if new_sim.value(new_registers[key][1]) != old_sim.value(old_registers[key][1])]
    outputs = [port for port, kind in new.ports.items() if kind == "output" and port not in args.inserted]
    changed_outputs = []
    for port in outputs:
        for bit in new.bits(port):
            if new_sim.value(new.assigns.get(bit, bit)) != old_sim.value(old.assigns.get(bit, bit)):
                changed_outputs.append(bit)

    # every old net's value, for reuse; equal values are proved before use
    by_value = defaultdict(list)
    for net in list(old.driver) + list(old.assigns):
        value = old_sim.value(net)
        if value not in (0, MASK):
            by_value[value].append(net)
    prover = Prover(library, {"old": old, "new": new})

    # placement of the old drivers, to pick the nearest of equal nets
    locations = {}
    upper_nets = set()
    units = 1000
    if args.def_file:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        nets = re.search(r"^NETS \d+ ;\n", text, re.M)
        body = text[nets.end():text.index("END NETS", nets.end())]
        upper = "|".join(re.escape(layer) for layer in args.upper_layers)
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
            if upper and re.search(rf"(?:ROUTED|NEW) (?:{upper}) ", match.group(2)):
                upper_nets.add(match.group(1).replace("\\", ""))
        section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
        for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)", section):
            locations[name.replace("\\", "")] = (int(x), int(y))

    # copy each changed register's cone back to reused nets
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
            return 10 ** 9
        here = locations[driver[0]]
        there = locations[target[0]]
        return abs(here[0] - there[0]) + abs(here[1] - there[1])

    def cover(net):
        if net in ("const0", "const1"):
            return {"tie": int(net[-1])}
        if net in new_nets:
            return {"new": new_nets[net]}
        if net in reused:
            return old_reference(reused[net])
        for candidate in sorted(by_value.get(new_sim.value(net), []), key=distance):
            if prover.equal(net, candidate):
                reused[net] = candidate
                return old_reference(candidate)
        source = new.driver.get(net)
        if source is None or library.get(new.masters[source[0]], {}).get("sequential"):
            raise SystemExit(f"no net of the old netlist carries {net}")
        name, pin = source
        master = new.masters[name]
        new_nets[net] = f"eco2_net{len(new_nets)}"
        pins = {}
        for input_pin in library[master]["inputs"]:
            nets = new.instances[name].get(input_pin, [])
            pins[input_pin] = cover(nets[0]) if nets else {"tie": 0}
        cells.append({"name": f"eco2_cell{len(cells)}", "master": master, "source": name,
                      "inputs": pins, "outputs": {pin: new_nets[net]}})
        return {"new": new_nets[net]}

    def upper_cost(net):
        """A net wired on the layers that the ECO keeps costs as so much wire,
        since routing it again changes those layers."""
        return args.upper_um * units if net.replace("\\", "") in upper_nets else 0

    def nearest_equal(net):
        """The net itself or a nearer copy, such as a buffer of a reset tree."""
        def cost(other):
            return distance(other) + upper_cost(other)

        copies = sorted(by_value.get(old_sim.value(net), []), key=lambda other: (cost(other), len(old.sinks[other])))
        for other in copies[:args.tries]:
            if cost(other) >= cost(net):
                break
            if prover.same(prover.net("old", net), prover.net("old", other)):
                return other
        return net

    def smt_of(net, invert):
        name = prover.net("old", net)
        return f"(not {name})" if invert else name

    def build(form):
        cost, gate, first, invert_first, second, invert_second, invert_output = form

        def add(master, inputs):
            net = f"eco2_net{len(new_nets)}"
            new_nets[net] = net
            cells.append({"name": f"eco2_cell{len(cells)}", "master": master, "source": "",
                          "inputs": inputs, "outputs": {"Y": net}})
            return {"new": net}

        def operand(net, invert):
            reference = old_reference(net)
            return add(INVERTER, {"A": reference}) if invert else reference

        if gate is None:
            return operand(first, invert_first)
        output = add(gate, {"A": operand(first, invert_first), "B": operand(second, invert_second)})
        return add(INVERTER, {"A": output}) if invert_output else output

    # each changed register: its old data net if it still serves, else a gate
    # or two of spare kinds over its old cone, else the new cone copied
    patch_registers = []
    for key in changed:
        instance, old_data = old_registers[key]
        new_data = new_registers[key][1]
        target[0] = instance.replace("\\", "")
        candidates = fanin(old, library, old_data, args.depth, args.limit)
        values = {net: old_sim.value(net) for net in candidates}
        patch = None
        nearness = {}
        for net in candidates:
            copies = by_value.get(values[net], [net])
            nearness[net] = (min(distance(copy) + upper_cost(copy) for copy in copies), len(old.sinks.get(net, [])))
        weight = args.cell_um * units

        # best first: a form is proved, its nets are moved to their nearest
        # proved copies, and the search ends once no form left can rank better
        best = None
        tried = 0
        for form in small_forms(new_sim.value(new_data), candidates, values, nearness, weight):
            cost, gate, first, invert_first, second, invert_second, invert_output = form
            hoped = cost * weight + nearness[first][0] + (nearness[second][0] if second else 0)
            if cost > args.max_cost or best is not None and hoped >= best[0]:
                continue
            tried += 1
            if tried > args.forms:
                break
            if gate is None:
                expression = smt_of(first, invert_first)
            else:
                expression = GATES[gate][1].format(smt_of(first, invert_first), smt_of(second, invert_second))
                if invert_output:
                    expression = f"(not {expression})"
            if not prover.equal_form(new_data, expression):
                continue
            first = nearest_equal(first)
            second = nearest_equal(second) if second else None
            rank = cost * weight + distance(first) + upper_cost(first) + \
                (distance(second) + upper_cost(second) if second else 0)
            if best is None or rank < best[0]:
                best = (rank, (cost, gate, first, invert_first, second, invert_second, invert_output))
        patch = None
        if best is not None:
            cost, gate, first, invert_first, second, invert_second, invert_output = best[1]
            patch = build(best[1])
            print(f"{key}: {cost} spare cells over {first}" + (f" and {second}" if second else "") +
                  f", {tried} forms tried")
        if patch is None:
            patch = cover(new_data)
            print(f"{key}: the new cone copied")
        patch_registers.append({"register": key, "instance": instance, "D": patch})

    result = {
        "registers_changed": changed,
        "registers_renamed": renamed,
        "outputs_changed": changed_outputs,
        "revision_moves": moves,
        "registers": patch_registers,
        "cells": cells,
        "reused_nets": len(reused),
        "proofs": prover.calls,
    }
    json.dump(result, open(args.out, "w"), indent=1)
    if args.tcl:
        write_tcl(result, args.tcl)
    kinds = defaultdict(int)
    for cell in cells:
        kinds[cell["master"]] += 1
    print(f"registers paired {len(new_registers)} renamed {len(renamed)} changed {len(changed)}: {' '.join(changed)}")
    print(f"revision bits moved {len(moves)}; outputs changed {len(changed_outputs)}; nets reused {len(reused)}")
    print(f"cells copied {len(cells)}: " + " ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    faults = []
    if changed_outputs:
        faults.append(f"outputs changed: {' '.join(changed_outputs[:8])}")
    if args.expect is not None and sorted(changed) != sorted(args.expect):
        faults.append(f"changed registers {' '.join(changed) or 'none'}, expected {' '.join(args.expect) or 'none'}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
