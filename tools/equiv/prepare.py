#!/usr/bin/env python3
"""Lays out an eqcheck job: the netlist without the scan outputs, and its job file."""

import argparse
import pathlib
import re
import shutil


def drop_output_port(text, port):
    # The port leaves the header and its output declaration becomes a wire, so
    # the chain's last buffer still has a net to drive.
    header_end = text.index(");")
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", text[:header_end])
    header = re.sub(r",\s*$", "", header)
    body = text[header_end:]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
    if not declaration.search(body):
        raise SystemExit(f"output {port} not found in the netlist")
    body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body, count=1)
    return header + body


def tie_input(text, pin_path):
    # A block input that the RTL ties low and the layout feeds (a scan chain
    # through a partition) is tied low again in the copy, bit by bit.
    instance, pin = pin_path.rsplit("/", 1)
    start = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(instance), text, re.M)
    if not start:
        raise SystemExit(f"instance {instance} not found in the netlist")
    end = text.index(");", start.end())
    connection = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, start.end(), end)
    if not connection:
        raise SystemExit(f"pin {pin_path} not found in the netlist")
    depth = 1
    position = connection.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    value = text[connection.end():position - 1].strip()
    items = [item.strip() for item in value.strip("{}").split(",")] if value.startswith("{") else [value]
    if any(":" in item or "'" in item for item in items):
        raise SystemExit(f"pin {pin_path} is connected to {value}, not to single bits")
    return text[:connection.end()] + f"{len(items)}'b{'0' * len(items)}" + text[position - 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-input", action="append", default=[], help="INSTANCE/PIN that the RTL ties low")
    parser.add_argument("--set", action="append", default=[], help="KEY=VALUE of the job file")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--findings", help="findings of the reference")
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    text = pathlib.Path(args.netlist).read_text()
    for port in args.remove_port:
        text = drop_output_port(text, port)
    for pin_path in args.tie_input:
        text = tie_input(text, pin_path)
    (inputs / "net.v").write_text(text)

    hints = []
    if args.hints:
        target = inputs / "stages"
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(args.hints, target)
        hints.append("in/stages")

    # Where the RTL leaves a value open (x, an undriven net, full_case), the
    # netlist may take any value there.
    golden_x = "free"
    if args.findings:
        kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
        if kinds & {"x", "undriven", "full_case", "parallel_case"}:
            golden_x = "dont_care"

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    libraries = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    job += [": ".join(item.split("=", 1)) for item in args.set]
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
