#!/usr/bin/env python3
"""Writes a copy of a DEF, as it is or with one M7 strap of VDD moved sideways."""

import argparse
import re
import sys

# Half a strap pitch would land on the other net; 0.5 um lands on free space.
OFFSET_UM = 0.5
STRAP = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--good", action="store_true", help="copy the DEF unchanged")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.read().split("\n")
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit(f"{args.source} has no UNITS line")
    offset = round(OFFSET_UM * units)

    moved = None
    net = None
    in_special = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special and re.match(r"^\s*- ", line):
            net = line.split()[1]
        elif in_special and net == args.net and not args.good:
            match = STRAP.match(line)
            if not match:
                continue
            head, x0, y0, x1, y1, tail = match.groups()
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            if x0 == x1:
                x0 += offset
                x1 += offset
            else:
                y0 += offset
                y1 += offset
            lines[index] = f"{head}( {x0} {y0} ) ( {x1} {y1} ){tail}"
            moved = lines[index].strip()
            break
    if not args.good and moved is None:
        sys.exit(f"no M7 strap of {args.net} in {args.source}")

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    if moved:
        print(f"moved by {OFFSET_UM} um: {moved}")


if __name__ == "__main__":
    main()
