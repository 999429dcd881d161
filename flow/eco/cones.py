#!/usr/bin/env python3
"""Netlist change of an ECO, from the routed database's netlist and the new synthesis."""

import argparse
import fnmatch
import gzip
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

WIDTH = 1 << 15
MASK = (1 << WIDTH) - 1


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths, wanted):
    """Directions and functions of the wanted cells; the first library that has a cell gives it."""
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = list(cell_pattern.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = cells[name] = Cell(name)
            cell.sequential = re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body, re.M) is not None
            cell.clock_gate = "clock_gating_integrated_cell" in body
            pins = list(pin_pattern.finditer(body))
            for number, pin in enumerate(pins):
                chunk = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r'^\s*direction\s*:\s*"?(\w+)"?', chunk, re.M)
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', chunk, re.M)
                if direction:
                    cell.directions.setdefault(pin.group(1), direction.group(1).upper())
                if function:
                    cell.functions.setdefault(pin.group(1), function.group(1))
    for cell in cells.values():
        parsed = {}
        for pin, text in cell.functions.items():
            tree = parse_function(text)
            if cell.sequential or any(name not in cell.directions for name in leaves(tree)):
                continue
            parsed[pin] = tree
        cell.functions = parsed
    return cells


def leaves(tree):
    if tree[0] == "pin":
        yield tree[1]
    elif tree[0] != "const":
        for child in tree[1:]:
            yield from leaves(child)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt_term(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_term(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_term(tree[1], names)} {smt_term(tree[2], names)})"


# Netlists

class Netlist:
    """Flat netlist: instances with pin to net maps, and ports."""

    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.places = {}
        self.pin_places = {}
        self.net_flags = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.spelling = {}

    def index(self, cells, macro_directions):
        for inst, pins in self.pins.items():
            master = self.masters[inst]
            for pin, net in pins.items():
                direction = pin_direction(cells, macro_directions, master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))


def pin_direction(cells, macro_directions, master, pin):
    if master in cells and pin in cells[master].directions:
        return cells[master].directions[pin]
    bare = re.sub(r"\[\d+\]$", "", pin)
    if master in cells and bare in cells[master].directions:
        return cells[master].directions[bare]
    return macro_directions.get((master, pin), "NONE")


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    """The database's netlist by plain names, with the database's own spelling of each."""
    netlist = Netlist()
    macro_directions = {}
    roles = {"inst": {1: "inst"}, "pin": {1: "inst", 3: "net"}, "port": {3: "net"}, "net": {1: "net"}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            for index, role in roles.get(fields[0], {}).items():
                if "\\" in fields[index]:
                    netlist.spelling[(role, plain(fields[index]))] = fields[index]
                    fields[index] = plain(fields[index])
            kind = fields[0]
            if kind == "port":
                _, name, direction, net = fields
                netlist.ports[name] = (direction, None if net == "-" else net)
            elif kind == "inst":
                _, name, master, x, y = fields
                netlist.masters[name] = master
                netlist.places[name] = (int(x), int(y))
            elif kind == "pin":
                _, inst, pin, net, x, y = fields
                if net != "-":
                    netlist.pins[inst][pin] = net
                netlist.pin_places[(inst, pin)] = (int(x), int(y))
            elif kind == "portplace":
                _, name, x, y = fields
                netlist.pin_places[("", name)] = (int(x), int(y))
            elif kind == "net":
                _, name, flags = fields
                netlist.net_flags[name] = flags
            elif kind == "mterm":
                _, master, pin, direction = fields
                macro_directions[(master, pin)] = direction
    return netlist, macro_directions


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    for match in pattern.finditer(text + " "):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def read_verilog(path, top):
    with open(path) as source:
        tokens = list(verilog_tokens(source.read()))
    netlist = Netlist()
    widths = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(value):
        token = take()
        if token[1] != value:
            raise ValueError(f"{path}: expected {value!r}, found {token[1]!r}")

    def bits(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        token = take()
        if token == ("sym", "{"):
            result = []
            while True:
                result.extend(expression())
                token = take()
                if token == ("sym", "}"):
                    return result
                if token != ("sym", ","):
                    raise ValueError(f"{path}: bad concatenation")
        if token[0] == "const":
            size, value = token[1].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        name = token[1]
        if tokens[position] == ("sym", "["):
            take()
            high = int(take()[1])
            if tokens[position] == ("sym", ":"):
                take()
                low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return bits(name)

    while position < len(tokens):
        token = take()
        if token == ("id", "module"):
            name = take()[1]
            inside = name == top
            while take() != ("sym", ";"):
                pass
            continue
        if token == ("id", "endmodule"):
            continue
        if token[1] in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == ("sym", "["):
                take()
                high = int(take()[1])
                expect(":")
                low = int(take()[1])
                expect("]")
                span = (high, low)
            names = []
            while True:
                names.append(take()[1])
                if take() == ("sym", ";"):
                    break
            for name in names:
                if span:
                    widths[name] = span
                if token[1] != "wire" and inside:
                    for bit in bits(name):
                        netlist.ports[bit] = (token[1].upper(), bit)
            continue
        if token == ("id", "assign"):
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for target, value in zip(left, right):
                netlist.masters[f"assign:{target}"] = "assign"
                netlist.pins[f"assign:{target}"] = {"A": value, "Y": target}
            continue
        if token[0] == "id" and inside:
            master = token[1]
            name = take()[1]
            expect("(")
            connections = {}
            while tokens[position] != ("sym", ")"):
                expect(".")
                pin = take()[1]
                expect("(")
                nets = [] if tokens[position] == ("sym", ")") else expression()
                expect(")")
                connections[pin] = nets
                if tokens[position] == ("sym", ","):
                    take()
            expect(")")
            expect(";")
            netlist.masters[name] = master
            for pin, nets in connections.items():
                if len(nets) == 1:
                    netlist.pins[name][pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        netlist.pins[name][f"{pin}[{len(nets) - 1 - offset}]"] = net
            continue
        raise ValueError(f"{path}: cannot read near {token[1]!r}")
    return netlist


# Simulation and proofs

class Model:
    """Values of every net of a netlist in terms of shared variables."""

    def __init__(self, netlist, cells, variables, tag, held):
        self.netlist = netlist
        self.cells = cells
        self.variables = variables
        self.tag = tag
        self.held = held
        self.values = {}
        self.smt_names = {}
        self.smt_lines = []

    def source(self, net):
        """The variable or gate that gives a net its value."""
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("var", f"undriven:{self.tag}:{net}")
        inst, pin = driver
        if inst == "":
            if pin in self.held:
                return ("const", self.held[pin])
            return ("var", f"port:{pin}")
        master = self.netlist.masters[inst]
        if master == "assign":
            return ("copy", self.netlist.pins[inst]["A"])
        cell = self.cells.get(master)
        if cell is not None and cell.sequential and not cell.clock_gate and pin == "QN":
            return ("notvar", f"reg:{inst}")
        if cell is not None and cell.sequential and not cell.clock_gate and pin == "Q":
            return ("var", f"reg:{inst}")
        if cell is not None and pin in cell.functions:
            return ("gate", inst, pin, cell.functions[pin])
        return ("var", f"pin:{inst}/{pin}")

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = random.getrandbits(WIDTH)
        return self.variables[name]

    def inputs(self, source):
        if source[0] == "copy":
            return [source[1]]
        if source[0] == "gate":
            pins = self.netlist.pins[source[1]]
            return [pins.get(name, f"open:{source[1]}/{name}") for name in sorted(set(leaves(source[3])))]
        return []

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            pending = [item for item in self.inputs(source) if item not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 100000:
                    raise ValueError(f"combinational loop near {current}")
                continue
            stack.pop()
            self.values[current] = self.compute(current, source)
        return self.values[net]

    def compute(self, net, source):
        kind = source[0]
        if kind == "const":
            return MASK if source[1] else 0
        if kind == "var":
            return self.variable(source[1])
        if kind == "notvar":
            return self.variable(source[1]) ^ MASK
        if kind == "copy":
            return self.values[source[1]]
        inst, pin, tree = source[1], source[2], source[3]
        pins = self.netlist.pins[inst]
        values = {name: self.values[pins.get(name, f"open:{inst}/{name}")] for name in set(leaves(tree))}
        return evaluate(tree, values)

    def smt(self, net, variable_names):
        """Name of the net's definition, written with those of its inputs first."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.smt_names:
                stack.pop()
                continue
            source = self.source(current)
            pending = [item for item in self.inputs(source) if item not in self.smt_names]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            kind = source[0]
            if kind == "const":
                term = "true" if source[1] else "false"
            elif kind in ("var", "notvar"):
                if source[1] not in variable_names:
                    variable_names[source[1]] = f"v{len(variable_names)}"
                    self.smt_lines.append(f"(declare-const {variable_names[source[1]]} Bool)")
                term = variable_names[source[1]]
                if kind == "notvar":
                    term = f"(not {term})"
            elif kind == "copy":
                term = self.smt_names[source[1]]
            else:
                inst, tree = source[1], source[3]
                pins = self.netlist.pins[inst]
                names = {name: self.smt_names[pins.get(name, f"open:{inst}/{name}")] for name in set(leaves(tree))}
                term = smt_term(tree, names)
            name = f"{self.tag}{len(self.smt_names)}"
            self.smt_lines.append(f"(define-fun {name} () Bool {term})")
            self.smt_names[current] = name
        return self.smt_names[net]


class Prover:
    """Exact equivalence of two nets by the SMT solver, one query at a time."""

    def __init__(self, models, timeout_ms):
        solver = shutil.which("z3")
        if solver is None:
            sys.exit("cones.py: the SMT solver z3 is not on PATH")
        self.process = subprocess.Popen([solver, "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.models = models
        self.variable_names = {}
        self.sent = {model.tag: 0 for model in models}
        self.send(f"(set-option :timeout {timeout_ms})")
        self.queries = 0
        self.unknown = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def equal(self, base_model, base_net, eco_model, eco_net):
        left = base_model.smt(base_net, self.variable_names)
        right = eco_model.smt(eco_net, self.variable_names)
        for model in self.models:
            for line in model.smt_lines[self.sent[model.tag]:]:
                self.send(line)
            self.sent[model.tag] = len(model.smt_lines)
        self.send(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer == "unknown":
            self.unknown += 1
        elif answer not in ("sat", "unsat"):
            sys.exit(f"cones.py: the SMT solver answered {answer!r}")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# The change

class Change:
    def __init__(self, base, eco, cells, macro_directions, models, prover, keep, prefix):
        self.base = base
        self.eco = eco
        self.cells = cells
        self.macro_directions = macro_directions
        self.macro_masters = {master for master, _ in macro_directions}
        self.base_model, self.eco_model = models
        self.prover = prover
        self.keep = keep
        self.prefix = prefix
        self.used_names = set(base.masters) | set(base.driver) | set(base.loads)
        self.new_cells = {}
        self.new_nets = []
        self.connections = []
        self.disconnections = []
        self.realized = {}
        self.copied = {}
        self.refuted = set()
        self.by_signature = defaultdict(list)
        self.buffer_depth = {}
        self.new_registers = {}
        self.clock_candidates = {}
        self.reserved = set()

    def fresh(self, name):
        stem = f"{self.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')}"
        candidate = stem
        count = 0
        while candidate in self.used_names:
            count += 1
            candidate = f"{stem}_{count}"
        self.used_names.add(candidate)
        return candidate

    def kept(self, name):
        return any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in self.keep)

    def kind(self, netlist, inst):
        master = netlist.masters[inst]
        if master == "assign":
            return "assign"
        cell = self.cells.get(master)
        if cell is None or master in self.macro_masters:
            return "macro"
        if cell.clock_gate:
            return "clock_gate"
        if cell.sequential:
            return "register"
        if cell.functions:
            return "gate"
        return "other"

    def sinks(self, netlist):
        result = {}
        for inst, pins in netlist.pins.items():
            kind = self.kind(netlist, inst)
            if kind == "register" and "D" in pins:
                result[("D", inst)] = pins["D"]
            elif kind == "clock_gate" and "ENA" in pins:
                result[("ENA", inst)] = pins["ENA"]
            elif kind == "macro":
                master = netlist.masters[inst]
                for pin, net in pins.items():
                    if pin_direction(self.cells, self.macro_directions, master, pin) == "INPUT" and \
                            not self.kept(pin):
                        result[("pin", inst, pin)] = net
        for port, (direction, net) in netlist.ports.items():
            if direction == "OUTPUT" and net is not None and \
                    not self.kept(port):
                result[("port", port)] = net
        return result

    def index_base(self):
        """Base nets by signature, with the buffers between each net and its first logic."""
        for net in set(self.base.driver) | set(self.base.loads):
            flags = self.base.net_flags.get(net, "")
            if "clock" in flags or "dont_touch" in flags or "frozen" in flags or net in self.reserved:
                continue
            self.by_signature[self.base_model.value(net)].append(net)
        for net in self.base.driver:
            depth = 0
            current = net
            while depth < 50:
                inst = self.base.driver.get(current, ("", ""))[0]
                if inst == "" or not re.match(r"(BUF|HB)", self.base.masters.get(inst, "")):
                    break
                current = self.base.pins[inst].get("A")
                depth += 1
            self.buffer_depth[net] = depth

    def preference(self, net):
        on_port = any(inst == "" for inst, _ in self.base.loads.get(net, [])) or \
            self.base.driver.get(net, ("x", ""))[0] == ""
        return (on_port, self.buffer_depth.get(net, 0), net)

    def base_match(self, eco_net):
        signature = self.eco_model.value(eco_net)
        for net in sorted(self.by_signature.get(signature, []), key=self.preference):
            if (net, eco_net) in self.refuted:
                continue
            if self.prover.equal(self.base_model, net, self.eco_model, eco_net):
                return net
            self.refuted.add((net, eco_net))
        return None

    def realize(self, eco_net):
        """A database net that carries the value of this net of the new netlist."""
        if eco_net in self.realized:
            return self.realized[eco_net]
        driver = self.eco.driver.get(eco_net)
        kind = None
        if driver is not None:
            kind = "port" if driver[0] == "" else self.kind(self.eco, driver[0])
        if kind == "assign":
            net = self.realize(self.eco.pins[driver[0]]["A"])
        elif driver is not None and driver[0] in self.new_registers:
            net = self.register_output(*driver)
        else:
            net = self.base_match(eco_net)
            if net is None:
                if kind == "gate":
                    net = self.copy_output(*driver)
                elif kind in ("register", "macro", "clock_gate") and driver[0] in self.base.masters:
                    net = self.base_pin_net(*driver)
                else:
                    raise SystemExit(f"cones.py: no equal in the database for {eco_net}, driven by {driver}")
        self.realized[eco_net] = net
        return net

    def base_pin_net(self, inst, pin):
        net = self.base.pins[inst].get(pin)
        if net is None:
            net = self.fresh(f"net_{inst}_{pin}")
            self.new_nets.append(net)
            self.connections.append((inst, pin, net))
            self.base.pins[inst][pin] = net
        return net

    def copy_output(self, inst, pin):
        if inst not in self.copied:
            master = self.eco.masters[inst]
            name = self.fresh(inst)
            self.copied[inst] = (name, {})
            self.new_cells[name] = master
            for input_pin, eco_net in self.eco.pins[inst].items():
                if pin_direction(self.cells, {}, master, input_pin) == "INPUT":
                    self.connections.append((name, input_pin, self.realize(eco_net)))
        name, outputs = self.copied[inst]
        if pin not in outputs:
            outputs[pin] = self.fresh(f"net_{self.eco.pins[inst][pin]}")
            self.new_nets.append(outputs[pin])
            self.connections.append((name, pin, outputs[pin]))
        return outputs[pin]

    def register_output(self, inst, pin):
        outputs = self.new_registers[inst]
        if pin not in outputs:
            outputs[pin] = self.fresh(f"net_{inst}_{pin}")
            self.new_nets.append(outputs[pin])
            self.connections.append((inst, pin, outputs[pin]))
        return outputs[pin]


def tie_moves(base, eco, cells):
    """Inputs that the new netlist takes from the other cell of a tie pair, one high and one low
    tie cell of one scope in both netlists, as the revision number's bits are. The base's loads
    move across, so that a bit's new value is a change of metal and no cone differs. The pairs'
    nets are returned too: they serve no other cone as constants, so each keeps its one load."""
    ties = defaultdict(dict)
    for inst, master in base.masters.items():
        cell = cells.get(master)
        if cell is None or eco.masters.get(inst) != master or len(cell.functions) != 1:
            continue
        if any(direction == "INPUT" for direction in cell.directions.values()):
            continue
        pin, tree = next(iter(cell.functions.items()))
        if tree[0] == "const":
            ties[inst.rsplit(".", 1)[0]][tree[1]] = (inst, pin)
    moves = []
    pair_nets = set()
    for scope, pair in sorted(ties.items()):
        if len(pair) != 2:
            continue
        nets = {value: (base.pins[inst].get(pin), eco.pins[inst].get(pin)) for value, (inst, pin) in pair.items()}
        pair_nets.update(base_net for base_net, _ in nets.values() if base_net is not None)
        for value in (0, 1):
            base_from, _ = nets[value]
            base_to, eco_to = nets[1 - value]
            _, eco_from = nets[value]
            if base_from is None or base_to is None:
                continue
            loads = [load for load in base.loads.get(base_from, []) if load[0]]
            if loads and not base.loads.get(base_to) and eco.loads.get(eco_to) and not eco.loads.get(eco_from):
                for inst, pin in loads:
                    base.pins[inst][pin] = base_to
                    base.loads[base_to].append((inst, pin))
                    moves.append((inst, pin, base_to))
                base.loads[base_from] = [load for load in base.loads[base_from] if load not in loads]
    return moves, pair_nets


def dead_cells(change):
    """Base gates that drive nothing once the patch is in, swept to a fixed point. A gate on a
    net with frozen wires stays, since its removal would change them. Tie cells stay, and so do
    gates that drove nothing at the start, such as spare cells."""
    base = change.base
    loads = {net: set(items) for net, items in base.loads.items()}
    outputs = defaultdict(set)
    for net, (inst, pin) in base.driver.items():
        if inst:
            outputs[inst].add(net)
    idle = set()
    for inst in base.masters:
        cell = change.cells.get(base.masters[inst])
        if change.kind(base, inst) != "gate":
            continue
        if not any(direction == "INPUT" for direction in cell.directions.values()) or \
                all(not loads.get(net) for net in outputs.get(inst, set())):
            idle.add(inst)
    for inst, pin in change.disconnections:
        net = base.pins.get(inst, {}).get(pin)
        if net is None:
            continue
        if base.driver.get(net) == (inst, pin):
            outputs[inst].discard(net)
        elif net in loads:
            loads[net].discard((inst, pin))
    for inst, pin, net in change.connections:
        loads.setdefault(net, set()).add((inst, pin))

    removed = set()
    changed = True
    while changed:
        changed = False
        for inst in base.masters:
            if inst in removed or inst in idle or change.kind(base, inst) != "gate":
                continue
            nets = outputs.get(inst, set())
            if any("clock" in base.net_flags.get(net, "") for net in nets):
                continue
            if any("frozen" in base.net_flags.get(net, "") for pin, net in base.pins[inst].items()
                   if net not in nets):
                continue
            if all(not loads.get(net) for net in nets):
                removed.add(inst)
                changed = True
                for pin, net in base.pins[inst].items():
                    if net in loads:
                        loads[net].discard((inst, pin))
    kept = [inst for inst in base.masters if inst not in removed and inst not in idle and
            change.kind(base, inst) == "gate" and outputs.get(inst) and
            all(not loads.get(net) for net in outputs[inst])]
    return sorted(removed), sorted(kept)


def place_targets(change, moved_sinks):
    """Starting places of the new cells, each at the mean of the pins that it meets."""
    base = change.base
    points = {}
    nets_of = defaultdict(set)
    members = defaultdict(set)
    skip = {net for net, flags in base.net_flags.items() if "clock" in flags}
    for inst, pin, net in change.connections:
        if net in skip or pin in ("CLK", "SE", "SI"):
            continue
        nets_of[inst].add(net)
        members[net].add(inst)
    fixed = {}
    for net in members:
        spots = []
        driver = base.driver.get(net)
        if driver:
            spots.append(base.pin_places.get(driver, base.places.get(driver[0])))
        for item in base.loads.get(net, [])[:20]:
            if item not in moved_sinks:
                spots.append(base.pin_places.get(item, base.places.get(item[0])))
        for inst, pin, other in change.connections:
            if other == net and inst in base.masters:
                spots.append(base.pin_places.get((inst, pin), base.places.get(inst)))
        spots = [spot for spot in spots if spot is not None]
        if spots:
            fixed[net] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots), len(spots))
    new = set(change.new_cells) | set(change.new_registers)
    all_fixed = [value for value in fixed.values()]
    centre = (sum(x for x, _, _ in all_fixed) / max(1, len(all_fixed)),
              sum(y for _, y, _ in all_fixed) / max(1, len(all_fixed)))
    for inst in new:
        points[inst] = centre
    for _ in range(60):
        for inst in sorted(new):
            total_x = total_y = weight = 0.0
            for net in nets_of[inst]:
                if net in fixed:
                    x, y, count = fixed[net]
                    total_x += x * count
                    total_y += y * count
                    weight += count
                for other in members[net]:
                    if other != inst and other in new:
                        total_x += points[other][0]
                        total_y += points[other][1]
                        weight += 1
            if weight:
                points[inst] = (total_x / weight, total_y / weight)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the database, as its dump writes it")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--keep", action="append", default=[], help="pins and ports that scan insertion owns")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the function mode")
    parser.add_argument("--buffer", required=True, help="cell that drives a port from an existing net")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    base, macro_directions = read_dump(arguments.base)
    eco = read_verilog(arguments.new, arguments.top)
    cells = read_liberty(arguments.lib, set(base.masters.values()) | set(eco.masters.values()))
    for master in set(eco.masters.values()):
        if master not in cells and master != "assign" and not any(key[0] == master for key in macro_directions):
            sys.exit(f"cones.py: no Liberty or database view of {master}")
    base.index(cells, macro_directions)
    eco.index(cells, macro_directions)
    moves, pair_nets = tie_moves(base, eco, cells)
    held = {pair.split("=")[0]: int(pair.split("=")[1]) for pair in arguments.hold}

    variables = {}
    base_model = Model(base, cells, variables, "b", held)
    eco_model = Model(eco, cells, variables, "e", held)
    prover = Prover([base_model, eco_model], arguments.timeout_ms)
    change = Change(base, eco, cells, macro_directions, (base_model, eco_model), prover, arguments.keep,
                    arguments.prefix)
    for inst, pin, net in moves:
        change.disconnections.append((inst, pin))
        change.connections.append((inst, pin, net))
    change.reserved = pair_nets

    # registers by name
    base_registers = {inst for inst in base.masters if change.kind(base, inst) == "register"}
    eco_registers = {inst for inst in eco.masters if change.kind(eco, inst) == "register"}
    # Registers whose data input is tied, such as spare flops, have no counterpart and stay.
    def tied(inst):
        driver = base.driver.get(base.pins[inst].get("D"), ("", ""))[0]
        cell = cells.get(base.masters.get(driver))
        return cell is not None and not any(direction == "INPUT" for direction in cell.directions.values())

    gone = sorted(inst for inst in base_registers - eco_registers if not tied(inst))
    if gone:
        sys.exit(f"cones.py: {len(gone)} registers of the database are missing from the new netlist, such as {gone[0]}")
    for inst in sorted(eco_registers - base_registers):
        change.new_registers[inst] = {}
        change.used_names.add(inst)

    # sinks that differ
    base_sinks = change.sinks(base)
    eco_sinks = change.sinks(eco)
    missing = [key for key in base_sinks if key not in eco_sinks and key[0] != "D"]
    if missing:
        sys.exit(f"cones.py: {len(missing)} inputs of the database have no counterpart, such as {missing[0]}")
    changed = []
    proved = 0
    for key in sorted(eco_sinks):
        eco_net = eco_sinks[key]
        if key in base_sinks:
            base_net = base_sinks[key]
            if base_model.value(base_net) == eco_model.value(eco_net):
                if prover.equal(base_model, base_net, eco_model, eco_net):
                    proved += 1
                    continue
        changed.append(key)
    change.index_base()

    # cones of the changed and new sinks
    moved_sinks = []
    for key in changed:
        eco_net = eco_sinks[key]
        if key[0] == "D" and key[1] in change.new_registers:
            inst = key[1]
            change.new_cells[inst] = eco.masters[inst]
            change.connections.append((inst, "D", change.realize(eco_net)))
            clock_net = eco.pins[inst].get("CLK")
            candidates = set()
            for other, pin in eco.loads.get(clock_net, []):
                if other in base_registers and base.pins[other].get("CLK"):
                    candidates.add(base.pins[other]["CLK"])
            candidates = sorted(candidates)
            if not candidates:
                sys.exit(f"cones.py: no register of the database shares the clock of {inst}")
            change.clock_candidates[inst] = candidates
            continue
        if key[0] == "port":
            port = key[1]
            port_net = base.ports[port][1]
            old = base.driver.get(port_net)
            net = change.realize(eco_net)
            if net in change.new_nets:
                change.new_nets.remove(net)
                change.connections = [(i, p, port_net if n == net else n) for i, p, n in change.connections]
                for eco_key, value in change.realized.items():
                    if value == net:
                        change.realized[eco_key] = port_net
            else:
                name = change.fresh(f"buffer_{port}")
                change.new_cells[name] = arguments.buffer
                change.connections += [(name, "A", net), (name, "Y", port_net)]
            if old and old[0]:
                change.disconnections.append(old)
            moved_sinks.append(("", port))
            continue
        inst = key[1]
        pin = {"D": "D", "ENA": "ENA"}.get(key[0], key[-1])
        change.disconnections.append((inst, pin))
        change.connections.append((inst, pin, change.realize(eco_net)))
        moved_sinks.append((inst, pin))

    removed, kept = dead_cells(change)
    frozen = [net for _, _, net in change.connections if "frozen" in base.net_flags.get(net, "")]
    frozen += [base.pins[inst][pin] for inst, pin in change.disconnections
               if "frozen" in base.net_flags.get(base.pins[inst].get(pin), "")]
    targets = place_targets(change, set(moved_sinks))
    prover.close()

    def inst_name(name):
        if name in change.new_registers:
            return name.replace("[", "\\[").replace("]", "\\]")
        return base.spelling.get(("inst", name), name)

    def net_name(name):
        return base.spelling.get(("net", name), name)

    with open(arguments.out, "w") as out:
        for net in change.new_nets:
            out.write(f"net\t{net}\n")
        for inst, master in change.new_cells.items():
            out.write(f"cell\t{inst_name(inst)}\t{master}\n")
        for inst, candidates in change.clock_candidates.items():
            out.write("\t".join(["clock", inst_name(inst)] + [net_name(net) for net in candidates]) + "\n")
        for inst, pin in change.disconnections:
            out.write(f"disconnect\t{inst_name(inst)}\t{pin}\n")
        for inst, pin, net in change.connections:
            out.write(f"connect\t{inst_name(inst)}\t{pin}\t{net_name(net)}\n")
        for inst in removed:
            out.write(f"remove\t{inst_name(inst)}\n")
        for inst, (x, y) in sorted(targets.items()):
            out.write(f"place\t{inst_name(inst)}\t{round(x)}\t{round(y)}\n")

    registers = sum(1 for key in changed if key[0] == "D")
    print(f"Sinks: {len(eco_sinks)}, {proved} proved unchanged, {len(changed)} changed or new "
          f"({registers} registers, {len(change.new_registers)} of them new)")
    for key in changed:
        print("  changed " + " ".join(key))
    print(f"Tie moves: {len(moves)} inputs take the other tie cell of their pair")
    for inst, pin, net in moves:
        print(f"  tie move {inst}/{pin} to {net}")
    print(f"Cells: {len(change.new_cells)} new, {len(removed)} removed; nets: {len(change.new_nets)} new; "
          f"{sum(1 for net in set(change.realized.values()) if net not in change.new_nets)} existing nets reused")
    if kept:
        print(f"Cells that drive nothing but stay on nets with frozen wires: {len(kept)}")
    for net in sorted(set(frozen)):
        print(f"  net with frozen wires changes: {net}")
    print(f"Proofs: {prover.queries} queries, {len(change.refuted)} candidates refuted, {prover.unknown} undecided")


if __name__ == "__main__":
    main()
