#!/usr/bin/env python3
"""Flushes a pattern through every scan chain of a stitched netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SCAN_FLOP = "SDFH"


class NetlistError(Exception):
    pass


# Structural netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []

    def clashes(self):
        """Names given to both a cell and a net, which Verilog does not allow."""
        return sorted(self.nets & {name for _, name, _ in self.instances})

    def bits(self, name):
        """Bits of a whole net, most significant first."""
        if name.startswith("\\"):
            return [name]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_expression(words, position, module):
    """Bits of a connection expression, most significant first."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = parse_expression(words, position, module)
            bits.extend(part)
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", word):
        base = word.split("'")[1][0].lower()
        digits = word.split("'")[1][1:].replace("_", "")
        width = int(word.split("'")[0])
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
    name = word
    position += 1
    if position < len(words) and words[position] == "[" and not name.startswith("\\"):
        high = int(words[position + 1])
        if words[position + 2] == ":":
            low = int(words[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            words = tokens(source.read())
        position = 0
        module = None
        while position < len(words):
            word = words[position]
            if word == "module":
                module = Module(words[position + 1])
                modules[module.name] = module
                position += 2
                if words[position] == "(":
                    position += 1
                    while words[position] != ")":
                        if words[position] != ",":
                            module.ports.append(words[position])
                        position += 1
                while words[position] != ";":
                    position += 1
                position += 1
            elif word == "endmodule":
                module = None
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if words[position] == "[":
                    span = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = words[position]
                        module.nets.add(name)
                        if span:
                            module.ranges[name] = span
                        if word != "wire":
                            module.directions[name] = word
                    position += 1
                position += 1
            elif word == "assign":
                left, position = parse_expression(words, position + 1, module)
                position += 1
                right, position = parse_expression(words, position, module)
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                position += 1
            elif module is not None:
                master, name = word, words[position + 1]
                position += 2
                if words[position] != "(":
                    raise NetlistError(f"{module.name}: cannot read the statement at {master} {name}")
                position += 1
                pins = {}
                while words[position] != ")":
                    if words[position] == ".":
                        pin = words[position + 1]
                        position += 3
                        if words[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = parse_expression(words, position, module)
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, name, pins))
                while words[position] != ";":
                    position += 1
                position += 1
            else:
                position += 1
    return modules


# Flattened connectivity

class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.expand(modules, self.top, "")
        self.loads = {}
        self.drivers = {}
        for index, (path, master, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in ("A", "SI"):
                    self.loads.setdefault(net, []).append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the representative of their class
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def name(path, bit):
        return bit if bit.startswith("1'b") else path + bit

    def expand(self, modules, module, path):
        for first, second in module.assigns:
            self.union(self.name(path, first), self.name(path, second))
        for master, instance, pins in module.instances:
            if master in modules:
                child = modules[master]
                inner = f"{path}{instance}/"
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}{instance}.{pin}: {len(bits)} bits on a port of {len(port_bits)}")
                    for outer, inner_bit in zip(bits, port_bits):
                        self.union(self.name(path, outer), inner + inner_bit)
                self.expand(modules, child, inner)
            elif master.startswith(BUFFERS + INVERTERS + (SCAN_FLOP,)):
                connected = {pin: self.name(path, bits[0]) for pin, bits in pins.items() if len(bits) == 1}
                self.cells.append((path + instance.lstrip("\\"), master, connected))

    def port(self, bit):
        return self.find(bit)

    def reach(self, net):
        """Nets reached through buffers and inverters, with their inversion."""
        reached = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for index, pin in self.loads.get(current, []):
                path, master, pins = self.cells[index]
                if pin != "A" or "Y" not in pins:
                    continue
                parity = reached[current] ^ (1 if master.startswith(INVERTERS) else 0)
                output = pins["Y"]
                if output in reached:
                    if reached[output] != parity:
                        raise NetlistError(f"{output} is reached with both polarities")
                    continue
                reached[output] = parity
                pending.append(output)
        return reached


def trace_chain(design, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], and the chain's inversion."""
    start = design.port(f"scan_in[{chain}]")
    end = design.port(f"scan_out[{chain}]")
    flops = []
    seen = set()
    parity = 0
    net = start
    while True:
        reached = design.reach(net)
        stops = [(index, reached[candidate]) for candidate in reached
                 for index, pin in design.loads.get(candidate, []) if pin == "SI"]
        at_end = end in reached
        if at_end and not stops:
            return flops, parity ^ reached[end]
        if len(stops) != 1 or at_end:
            where = design.cells[flops[-1]][0] if flops else f"scan_in[{chain}]"
            raise NetlistError(f"chain {chain} forks or stops after {len(flops)} flops, at {where} "
                               f"({len(stops)} scan inputs{' and the output port' if at_end else ''} reached)")
        index, inversion = stops[0]
        if index in seen:
            raise NetlistError(f"chain {chain} loops at {design.cells[index][0]}")
        seen.add(index)
        flops.append(index)
        # SDFH has QN only, so every scan flop inverts
        parity ^= inversion ^ 1
        net = design.cells[index][2].get("QN")
        if net is None:
            raise NetlistError(f"{design.cells[index][0]} has no QN connection")


# Testbench

def write_bench(path, module, chains, clocks, extra_cycles):
    longest = max(length for length, _ in chains)
    cycles = 2 * (longest + extra_cycles)
    count = len(chains)
    lines = ["module scan_flush_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};")
    lines.append("  localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(parity) for _, parity in chains) + "};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append(f"  logic [{count - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append(f"  bit sent [CHAINS][CYCLES];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("  int first_error [CHAINS];")
    lines.append("")
    lines.append("  always #5 clk = ~clk;")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port in clocks:
            connections.append(f"    .{port}(clk)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("""  // random pattern, then its complement
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES / 2; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
        sent[chain][cycle + CYCLES / 2] = !sent[chain][cycle];
      end
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // Bit t enters before edge t and shows at the output after edge t + LENGTH.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle + 1 - LENGTH[chain];
        if (bit_index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][bit_index] ^ INVERTS[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle + 1;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string polarity = INVERTS[chain] ? "inverting" : "non-inverting";
      automatic string first = first_error[chain] >= 0 ? $sformatf(", first after edge %0d", first_error[chain]) : "";
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong%s", chain, LENGTH[chain], polarity,
               checked[chain], errors[chain], first);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (errors[chain] != 0 || checked[chain] == 0)
        $fatal(1, "scan flush failed");
    $display("scan flush passed");
    $finish;
  end

endmodule""")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extra-cycles", type=int, default=200)
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            print(f"scan flush cannot run: no file {path}")
            return 1
    print(f"{args.top}: " + ", ".join(os.path.relpath(path) for path in args.netlist))

    try:
        modules = read_netlists(args.netlist)
        for module in modules.values():
            clashes = module.clashes()
            if clashes:
                raise NetlistError(f"{module.name} gives {len(clashes)} names to both a cell and a net, "
                                   f"such as {clashes[:3]}, which is not legal Verilog")
        design = Design(modules, args.top)
        if "scan_in" not in design.top.ranges and "scan_in" not in design.top.directions:
            raise NetlistError(f"{args.top} has no scan_in port")
        count = len(design.top.bits("scan_in"))
        chains = []
        on_chain = set()
        for chain in range(count):
            flops, parity = trace_chain(design, chain)
            if not flops:
                raise NetlistError(f"chain {chain} holds no flop")
            chains.append((len(flops), parity))
            on_chain.update(flops)
        scan_flops = [index for index, cell in enumerate(design.cells) if cell[1].startswith(SCAN_FLOP)]
        off_chain = [design.cells[index][0] for index in scan_flops if index not in on_chain]
    except (NetlistError, IndexError, ValueError, KeyError) as error:
        print(f"scan flush cannot run: {error}")
        return 1

    print(f"traced {count} chains over {len(on_chain)} of {len(scan_flops)} scan flops")
    if off_chain:
        print(f"FAIL {len(off_chain)} scan flops on no chain, such as {off_chain[:3]}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_flush_tb.sv")
    cycles = write_bench(bench, design.top, chains, args.clock, args.extra_cycles)
    build = os.path.join(args.work, "obj_dir")
    command = args.verilator.split() + [
        "--binary", "--timing", "-O1", "-j", str(args.threads), "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
        "--top-module", "scan_flush_tb", "--Mdir", build, "-o", "scan_flush",
        bench] + args.netlist + args.model
    log_path = os.path.join(args.work, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"scan flush cannot run: the Verilator build failed (exit {status}), see {log_path}")
        with open(log_path) as log:
            print("".join(log.readlines()[-10:]), end="")
        return 1

    print(f"shifting {cycles} cycles with scan_en at 1")
    run = subprocess.run([os.path.join(build, "scan_flush"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("chain", "scan flush")):
            print(line)
    if run.returncode != 0 or "scan flush passed" not in run.stdout:
        print(f"FAIL scan flush of {args.top} (exit {run.returncode})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
