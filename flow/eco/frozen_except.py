#!/usr/bin/env python3
"""Rewrites the removed base cells of a frozen table from the ECO steps' reports."""
import argparse
import re
import sys

BEGIN = "  # removed base cells, written by flow/eco/frozen_except.py"
END = "  # end of removed base cells"


def removed_cells(report):
    names = []
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^\s+removed\s+(\S+)\s+\S+\s*$", line)
            # a cell that an earlier step added is no base cell
            if match and not match.group(1).startswith("eco_"):
                names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("reports", nargs="+", help="eco_step.txt of each step, in order")
    parser.add_argument("--check", action="store_true", help="fail if the file would change")
    args = parser.parse_args()

    lines = [BEGIN]
    seen = set()
    for report in args.reports:
        names = [name for name in removed_cells(report) if name not in seen]
        seen.update(names)
        lines.append(f"  # {len(names)} from {report}")
        for start in range(0, len(names), 6):
            lines.append("  " + " ".join(f'"{name}",' for name in names[start:start + 6]))
    lines.append(END)

    text = open(args.config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"{args.config}: the marker comments must occur once each")
    head, rest = text.split(BEGIN + "\n", 1)
    _, tail = rest.split(END + "\n", 1)
    new = head + "\n".join(lines) + "\n" + tail
    if args.check:
        if new != text:
            sys.exit(f"{args.config}: the removed base cells differ from the step reports")
        return
    with open(args.config, "w") as handle:
        handle.write(new)


if __name__ == "__main__":
    main()
