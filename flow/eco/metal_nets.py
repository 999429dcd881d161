#!/usr/bin/env python3
"""Pin changes of a metal-only change: the mapping table on the database's spare cells."""

import argparse
import random
import re
import sys
from collections import defaultdict

import cones

SPARE = re.compile(r"^spare_(\d\d)_([a-z]+[0-9]*?)(?:_\d+)?$")
OUTPUTS = {"Y", "QN", "H", "L"}
SCAN_PINS = {"CLK", "SE", "SI"}


def fail(message):
    sys.exit(f"metal_nets.py: {message}")


# Expressions over registers

def parse_expression(text, defines):
    tokens = re.findall(r"\$\w+|[A-Za-z_][\w.\[\]]*|[~&|()01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read the expression {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "~":
            return ("not", factor())
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced parentheses in {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token.startswith("$"):
            if token[1:] not in defines:
                fail(f"{token} is not defined")
            return defines[token[1:]]
        return ("reg", token)

    def conjunction():
        node = factor()
        while peek() == "&":
            take()
            node = ("and", node, factor())
        return node

    def disjunction():
        node = conjunction()
        while peek() == "|":
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position != len(tokens):
        fail(f"cannot read the expression {text!r}")
    return node


class Registers:
    """RTL register names to the database's register instances."""

    def __init__(self, netlist, change):
        self.by_name = {}
        for inst in netlist.masters:
            if change.kind(netlist, inst) == "register":
                self.by_name[inst.split("$")[0]] = inst

    def variable(self, name):
        if name not in self.by_name:
            fail(f"no register {name} in the database")
        return f"reg:{self.by_name[name]}"


class ExpressionModel:
    """Expressions as a model that the prover of the cone comparison takes."""

    tag = "x"

    def __init__(self, registers, model):
        self.registers = registers
        self.model = model
        self.smt_lines = []
        self.trees = {}

    def value(self, tree):
        kind = tree[0]
        if kind == "const":
            return cones.MASK if tree[1] else 0
        if kind == "reg":
            return self.model.variable(self.registers.variable(tree[1]))
        if kind == "not":
            return self.value(tree[1]) ^ cones.MASK
        left, right = self.value(tree[1]), self.value(tree[2])
        return left & right if kind == "and" else left | right

    def term(self, tree, variable_names):
        kind = tree[0]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "reg":
            variable = self.registers.variable(tree[1])
            if variable not in variable_names:
                variable_names[variable] = f"v{len(variable_names)}"
                self.smt_lines.append(f"(declare-const {variable_names[variable]} Bool)")
            return variable_names[variable]
        if kind == "not":
            return f"(not {self.term(tree[1], variable_names)})"
        operator = "and" if kind == "and" else "or"
        return f"({operator} {self.term(tree[1], variable_names)} {self.term(tree[2], variable_names)})"

    def smt(self, key, variable_names):
        name = f"x{len(self.smt_lines)}"
        self.smt_lines.append(f"(define-fun {name} () Bool {self.term(self.trees[key], variable_names)})")
        return name


# Spare cells

class Spare:
    def __init__(self, inst, group, kind, master, place):
        self.inst = inst
        self.group = group
        self.kind = kind
        self.master = master
        self.place = place


def spare_cells(netlist, cells):
    """Free spare cells by kind: every input on its group's tie-low net, no output in use."""
    low_nets = {}
    for inst, master in netlist.masters.items():
        found = SPARE.match(inst)
        if found and found.group(2) == "tielo":
            low_nets[found.group(1)] = netlist.pins[inst].get("L")
    free = defaultdict(list)
    for inst, master in netlist.masters.items():
        found = SPARE.match(inst)
        if not found or found.group(2) in ("tielo", "tiehi"):
            continue
        group, kind = found.group(1), found.group(2)
        low = low_nets.get(group)
        used = False
        for pin, direction in cells[master].directions.items():
            net = netlist.pins[inst].get(pin)
            if direction == "INPUT" and pin not in SCAN_PINS and (net is None or net != low):
                used = True
            if direction == "OUTPUT" and kind != "flop" and net is not None and netlist.loads.get(net):
                used = True
        if not used:
            free[kind].append(Spare(inst, group, kind, master, netlist.places[inst]))
    return free, low_nets


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The table

def read_table(path):
    lines = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                lines.append((number, line.split()))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the database, as its dump writes it")
    parser.add_argument("--map", required=True, help="mapping table of the change")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the function mode")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch of pin changes")
    parser.add_argument("--report", required=True, help="spares used and nets touched")
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    netlist, macro_directions = cones.read_dump(arguments.base)
    cells = cones.read_liberty(arguments.lib, set(netlist.masters.values()))
    netlist.index(cells, macro_directions)
    held = {pair.split("=")[0]: int(pair.split("=")[1]) for pair in arguments.hold}
    variables = {}
    model = cones.Model(netlist, cells, variables, "b", held)
    change = cones.Change(netlist, netlist, cells, macro_directions, (model, model), None, [], arguments.prefix)
    registers = Registers(netlist, change)
    expressions = ExpressionModel(registers, model)
    prover = cones.Prover([model, expressions], arguments.timeout_ms)
    free, low_nets = spare_cells(netlist, cells)
    spare_names = {inst for inst in netlist.masters if SPARE.match(inst)}
    table = read_table(arguments.map)

    defines = {}
    signals = {}
    places = {}
    reach = None
    for number, fields in table:
        kind = fields[0]
        if kind == "reach":
            reach = float(fields[1]) * 1000
        elif kind == "define":
            defines[fields[1]] = parse_expression(" ".join(fields[2:]), defines)
        elif kind == "signal":
            signals[fields[1]] = parse_expression(" ".join(fields[2:]), defines)
        elif kind == "place":
            points = []
            for name in fields[2:]:
                insts = [inst for inst in netlist.masters if inst.split("$")[0] == name]
                if len(insts) != 1:
                    fail(f"line {number}: {name} names {len(insts)} cells")
                points.append(netlist.places[insts[0]])
            places[fields[1]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Nets by function. A signal found only inverted takes a spare inverter.
    by_value = defaultdict(list)
    for net in set(netlist.driver) | set(netlist.loads):
        flags = netlist.net_flags.get(net, "")
        driver = netlist.driver.get(net, ("", ""))[0]
        if "clock" in flags or net.startswith("open:") or driver in spare_names:
            continue
        by_value[model.value(net)].append(net)

    first_place = {}
    for number, fields in table:
        if fields[0] in ("gate", "flop"):
            place = fields[3] if fields[0] == "gate" else fields[2]
            for pin_field in fields[4 if fields[0] == "gate" else 3:]:
                if "=" in pin_field:
                    first_place.setdefault(pin_field.split("=", 1)[1], place)

    def driver_place(net):
        inst, pin = netlist.driver.get(net, ("", ""))
        return netlist.places.get(inst) or netlist.pin_places.get(("", pin), (0, 0))

    found = {}
    inverted = {}
    for name, tree in signals.items():
        value = expressions.value(tree)
        target = places.get(first_place.get(name), (0, 0))
        for polarity, wanted in ((True, value), (False, value ^ cones.MASK)):
            candidates = []
            for net in by_value.get(wanted, []):
                expressions.trees[name] = tree if polarity else ("not", tree)
                if prover.equal(model, net, expressions, name):
                    candidates.append(net)
            if candidates:
                best = min(candidates, key=lambda net: (distance(driver_place(net), target), net))
                if polarity:
                    found[name] = best
                else:
                    inverted[name] = best
                break
        if name not in found and name not in inverted:
            fail(f"no net of the database carries {name}")

    # Spares, the nearest free one of each kind to its target point
    new_nets = []
    connections = []
    disconnections = []
    used = []
    outputs = {}
    breaks = []
    touched = set()

    def take_spare(kind, place_name, role):
        if place_name not in places:
            fail(f"no target point {place_name}")
        target = places[place_name]
        if not free.get(kind):
            fail(f"no free spare {kind} left for {role}")
        spare = min(free[kind], key=lambda item: (distance(item.place, target), item.inst))
        if reach is not None and distance(spare.place, target) > reach:
            fail(f"no free spare {kind} within {reach / 1000:g} um of {place_name} for {role}, the nearest "
                 f"is {spare.inst} at {distance(spare.place, target) / 1000:.1f} um")
        free[kind].remove(spare)
        used.append((spare, role, target))
        return spare

    def fresh_net(role):
        name = f"{arguments.prefix}{role}"
        if name in netlist.driver or name in netlist.loads or name in new_nets:
            fail(f"net {name} exists already")
        new_nets.append(name)
        return name

    for name, net in inverted.items():
        spare = take_spare("inv", first_place.get(name, next(iter(places))), f"{name} (polarity)")
        out = fresh_net(name)
        connections.append((spare.inst, "A", net))
        connections.append((spare.inst, "Y", out))
        found[name] = out
        touched.add(net)

    def pin_net(text):
        inst_name, pin = text.rsplit("/", 1)
        insts = [inst for inst in netlist.masters if inst.split("$")[0] == inst_name]
        if len(insts) != 1:
            fail(f"{inst_name} names {len(insts)} cells")
        net = netlist.pins[insts[0]].get(pin)
        if net is None:
            fail(f"{text} has no net")
        return insts[0], pin, net

    # gate outputs first, so that any row can take any other's output
    rows = []
    for number, fields in table:
        if fields[0] == "gate":
            _, name, kind, place_name = fields[:4]
            spare = take_spare(kind, place_name, name)
            outputs[name] = fresh_net(name)
            rows.append((spare, name, fields[4:]))
        elif fields[0] == "flop":
            _, name, place_name = fields[:3]
            spare = take_spare("flop", place_name, name)
            pins = fields[3:]
            qn_names = [item.split("=", 1)[1] for item in pins if item.startswith("QN=")]
            qn = netlist.pins[spare.inst].get("QN")
            if qn is None:
                qn = fresh_net(name)
            for qn_name in qn_names:
                outputs[qn_name] = qn
            rows.append((spare, name, [item for item in pins if not item.startswith("QN=")]))

    for spare, name, pins in rows:
        for item in pins:
            if item.startswith(">"):
                inst, pin, net = pin_net(item[1:])
                breaks.append((inst, pin, net, outputs[name]))
                continue
            pin, source = item.split("=", 1)
            if source.startswith("@"):
                net = pin_net(source[1:])[2]
            elif source in outputs:
                net = outputs[source]
            elif source in found:
                net = found[source]
            else:
                fail(f"{name}: {source} is neither a signal nor a gate output")
            connections.append((spare.inst, pin, net))
            touched.add(net)
        if name in outputs and spare.kind != "flop":
            output_pin = [pin for pin, direction in cells[spare.master].directions.items() if direction == "OUTPUT"][0]
            connections.append((spare.inst, output_pin, outputs[name]))
        touched.add(low_nets[spare.group])

    for inst, pin, old, new in breaks:
        disconnections.append((inst, pin))
        connections.append((inst, pin, new))
        touched.add(old)

    # Revision bits: the read mux input moves to the other tie of its bit.
    revisions = []
    for number, fields in table:
        if fields[0] != "revision":
            continue
        bit, tie = int(fields[1]), fields[2]
        stem = f"u_register_file.u_revision.g_bit[{bit}]"
        high_net = netlist.pins.get(f"{stem}.u_tie_high", {}).get("H")
        low_net = netlist.pins.get(f"{stem}.u_tie_low", {}).get("L")
        if high_net is None or low_net is None:
            fail(f"line {number}: no tie cells of revision bit {bit}")
        to_net, from_net = (high_net, low_net) if tie == "high" else (low_net, high_net)
        loads = [load for load in netlist.loads.get(from_net, []) if load[0]]
        if not loads or netlist.loads.get(to_net):
            fail(f"line {number}: revision bit {bit} is not on the other tie ({len(loads)} loads there)")
        for inst, pin in loads:
            disconnections.append((inst, pin))
            connections.append((inst, pin, to_net))
            revisions.append((bit, tie, inst, pin, from_net, to_net))
        touched.update((to_net, from_net))

    prover.close()
    touched.update(new_nets)
    touched.update(net for _, _, net in connections)

    def inst_name(name):
        return netlist.spelling.get(("inst", name), name)

    def net_name(name):
        return netlist.spelling.get(("net", name), name)

    with open(arguments.out, "w") as out:
        for net in new_nets:
            out.write(f"net\t{net}\n")
        for inst, pin in disconnections:
            out.write(f"disconnect\t{inst_name(inst)}\t{pin}\n")
        for inst, pin, net in connections:
            out.write(f"connect\t{inst_name(inst)}\t{pin}\t{net_name(net)}\n")

    with open(arguments.report, "w") as report:
        for name in signals:
            note = " (through a spare inverter)" if name in inverted else ""
            report.write(f"signal {name} {found[name]}{note}\n")
        for spare, role, target in used:
            pins = " ".join(f"{pin}={net}" for inst, pin, net in connections if inst == spare.inst)
            report.write(f"spare {spare.inst} {spare.master} as {role}, "
                         f"{distance(spare.place, target) / 1000:.1f} um from its target: {pins}\n")
        for inst, pin, old, new in breaks:
            report.write(f"break {inst}/{pin} from {old} to {new}\n")
        for bit, tie, inst, pin, old, new in revisions:
            report.write(f"revision bit {bit} to its tie-{tie}: {inst}/{pin} from {old} to {new}\n")
        for kind in sorted(free):
            report.write(f"free {kind} {len(free[kind])}\n")
        for net in sorted(touched):
            report.write(f"net {net}\n")
    print(f"Metal change: {len(used)} spares, {len(breaks)} breaks, {len(revisions)} revision pins, "
          f"{len(touched)} nets touched; {len(inverted)} signals through a spare inverter")


if __name__ == "__main__":
    main()
