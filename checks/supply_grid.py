#!/usr/bin/env python3
"""Compares the special wiring of every supply net in a revision's DEF with the base's."""

import argparse
import collections
import re
import sys


NET_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "VOLTAGE", "FIXEDBUMP")


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise DefError(f"no {name} section")
    return match.group(1)


def statements(body):
    """Statements of a section, each from its '-' to its ';', as token lists."""
    words = re.findall(r"\(|\)|[^\s()]+", body)
    items = []
    current = None
    for word in words:
        if current is None:
            if word != "-":
                raise DefError(f"unexpected {word!r} between statements")
            current = []
        elif word == ";":
            items.append(current)
            current = None
        else:
            current.append(word)
    if current is not None:
        raise DefError("statement without its ';'")
    return items


def wiring(tokens):
    """Routing parts of a special net, with points made absolute."""
    parts = []
    part = None
    previous = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            part = [tokens[position + 1]]
            parts.append(part)
            previous = None
            position += 2
            continue
        if word == "NEW":
            if part is None:
                raise DefError("NEW before any routing statement")
            part = [part[0]]
            parts.append(part)
            previous = None
            position += 1
            continue
        if word == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("RECT", "POLYGON", "VIA"):
            part = [tokens[position + 1]]
            parts.append(part)
            previous = None
            position += 2
            continue
        if word == "+" and position + 1 < len(tokens) and tokens[position + 1] in NET_PROPERTIES:
            part = None
        if word == "+" and part is not None and part[0] in ("RECT", "POLYGON", "VIA"):
            part = None
        if part is None:
            position += 1
            continue
        if word == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) < 2:
                raise DefError(f"short point {' '.join(values)}")
            if previous is not None:
                values = [previous[index] if value == "*" and index < 2 else value for index, value in enumerate(values)]
            elif "*" in values[:2]:
                raise DefError("a point refers to no earlier point")
            previous = values[:2]
            part.append("(" + " ".join(values) + ")")
            position = end + 1
            continue
        part.append(word)
        position += 1
    return [" ".join(part) for part in parts]


def supply_nets(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS line")
    vias = {}
    if re.search(r"^\s*VIAS\b", text, re.M):
        for tokens in statements(section(text, "VIAS")):
            vias[tokens[0]] = " ".join(tokens[1:])
    nets = {}
    for tokens in statements(section(text, "SPECIALNETS")):
        use = None
        for index, word in enumerate(tokens[:-1]):
            if word == "+" and tokens[index + 1] == "USE":
                use = tokens[index + 2]
        if use in ("POWER", "GROUND"):
            nets[tokens[0]] = (use, collections.Counter(wiring(tokens[1:])))
    return int(units.group(1)), vias, nets


def used_vias(parts, vias):
    names = set()
    for part in parts:
        names.update(word for word in part.split() if word in vias)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--revision", required=True, help="DEF of the revision under check")
    parser.add_argument("--show", type=int, default=5, help="differing shapes printed per net")
    args = parser.parse_args()

    try:
        base_units, base_vias, base_nets = supply_nets(args.base)
        units, vias, nets = supply_nets(args.revision)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"grid check cannot run: {error}")
        return 1
    if not base_nets:
        print(f"grid check cannot run: {args.base} has no supply net")
        return 1

    failures = []
    if units != base_units:
        failures.append(f"database units {units}, base {base_units}")
    for name in sorted(set(base_nets) | set(nets)):
        if name not in nets:
            failures.append(f"{name} is not a supply net of the revision")
            continue
        if name not in base_nets:
            failures.append(f"{name} is a supply net of the revision only")
            continue
        base_use, base_parts = base_nets[name]
        use, parts = nets[name]
        if not base_parts:
            failures.append(f"{name} has no special wiring in the base")
            continue
        lost = base_parts - parts
        gained = parts - base_parts
        line = f"{name} ({use.lower()}): {sum(parts.values())} shapes, base {sum(base_parts.values())}"
        if use != base_use:
            failures.append(f"{name} is {use} in the revision and {base_use} in the base")
        if lost or gained:
            failures.append(f"{line}, {sum(lost.values())} lost and {sum(gained.values())} new")
            for part in list(lost.elements())[:args.show]:
                print(f"  lost {name}: {part}")
            for part in list(gained.elements())[:args.show]:
                print(f"  new  {name}: {part}")
        else:
            print(line + ", all equal")
        for via in sorted(used_vias(base_parts, base_vias) | used_vias(parts, vias)):
            if base_vias.get(via) != vias.get(via):
                failures.append(f"{name}: via {via} is defined differently")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"supply grid equal to the base: {', '.join(sorted(nets))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
