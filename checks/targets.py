#!/usr/bin/env python3
"""Holds each level to the floorplan, threshold-voltage and supply-drop targets that sign-off does not measure."""

import argparse
import json
import os
import re
import sys

PARTITIONS = {"fxdm_member": 0.54, "fxdm_demux": 0.46, "fxdm_member_deep": 0.54}
TOPS = {"fxdm_top": "fxdm_member", "fxdm_top_deep": "fxdm_member_deep"}

# The derivative's member is held to half a point with its spares, as the
# specification asks. The release levels keep the one point that they were
# released with, although they meet half a point too.
UTILIZATION_TOLERANCE = {"fxdm_member": 0.01, "fxdm_demux": 0.01, "fxdm_member_deep": 0.005}
CHANNEL_LIMIT = 12.0
ASPECT = 2.4
ASPECT_TOLERANCE = 0.01
SLVT_LIMIT = 0.35
IR_LIMIT = {"fxdm_member": 1.0, "fxdm_demux": 1.0, "fxdm_top": 2.0, "fxdm_member_deep": 1.0, "fxdm_top_deep": 2.0}
PIN_TOLERANCE = 0.1
MEMBERS = 4

# Targets that only the derivative's levels are held to here: the highest
# routing layer, the deep member's SRAM rows by bit slice (south row first)
# and the member row on the top's south edge
TOP_LAYER = {"fxdm_member_deep": 5, "fxdm_top_deep": 7}
SRAM_ROWS = [(0, 1), (2, 3)]
SRAM_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
SRAM_NAME = re.compile(r"g_bank\[(\d)\]\.g_sram\[(\d)\]\.")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) M(\d+) ")

FILL = ("FILLER", "DECAP", "FILLCELL")
PHYSICAL_ONLY = ("TAPCELL",) + FILL

# Scan flop area for plain flops that are still to be swapped
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_[A-Z]+)$")

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class InputError(Exception):
    pass


class Def:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"no DEF {path}")
        with open(path) as source:
            text = source.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise InputError(f"{path} has no units or die area")
        self.path = path
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units))
        self.components = {}
        for statement in section(text, "COMPONENTS"):
            fields = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[fields[1].replace("\\", "")] = (
                fields[2],
                (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                ORIENTATION.get(place.group(4)) if place else None)
        self.pins = {}
        self.pin_layers = set()
        for statement in section(text, "PINS"):
            self.pin_layers.update(int(layer) for layer in re.findall(r"\+ LAYER M(\d+) ", statement))
            if "USE POWER" in statement or "USE GROUND" in statement:
                continue
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[statement.split()[1].replace("\\", "")] = (
                (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None)
        self.wire_layers = {int(layer) for statement in section(text, "NETS")
                            for layer in ROUTE_LAYER.findall(statement)}
        self.supply_layers = {int(layer) for statement in section(text, "SPECIALNETS")
                              for layer in ROUTE_LAYER.findall(statement)}


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_lefs(paths, blocks):
    """Sizes of every macro and site, and pin centres of the blocks named."""
    sizes = {}
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) > 1 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro in blocks and len(words) > 1 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) > 4 and words[0] == "RECT" and pin not in pins.get(macro, {}):
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pins.setdefault(macro, {})[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif len(words) > 1 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) > 1 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes, pins


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Result:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def line(self, passed, text):
        print(f"{self.level}: {'' if passed else 'FAIL '}{text}")
        if not passed:
            self.failures += 1


def box_of(component, sizes):
    master, place, orient = component
    if place is None:
        raise InputError(f"{master} is not placed")
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, -1e30
        for low, high in spans:
            if high > reach:
                covered += high - max(low, reach)
                reach = high
        area += (right - left) * covered
    return area


def spare_area(design, sizes):
    """Count and area of the spare cells, which placement adds."""
    spares = [component[0] for name, component in design.components.items() if name.startswith("spare_")]
    return len(spares), sum(sizes[master][0] * sizes[master][1] for master in spares)


def start_utilization(result, design, sizes, macros, halo, target, spares):
    heights = {sizes[site][1] for site, *_ in design.rows if site in sizes}
    if not design.rows or len(heights) != 1:
        raise InputError(f"{design.path}: rows of unknown height")
    height = heights.pop()
    core = (min(row[1] for row in design.rows), min(row[2] for row in design.rows),
            max(row[1] + row[3] for row in design.rows), max(row[2] for row in design.rows) + height)
    blocked = []
    cells = 0.0
    for name, component in design.components.items():
        master = component[0]
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        if master in macros:
            x0, y0, x1, y1 = box_of(component, sizes)
            blocked.append((max(x0 - halo[0], core[0]), max(y0 - halo[1], core[1]),
                            min(x1 + halo[0], core[2]), min(y1 + halo[1], core[3])))
            continue
        twin = SCAN_TWIN.match(master)
        if twin:
            master = f"SDFHx{twin.group(1)}_{twin.group(2)}"
        if not master.startswith(FILL):
            cells += sizes[master][0] * sizes[master][1]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    count, area = spares
    utilization = (cells + area) / free
    tolerance = UTILIZATION_TOLERANCE[result.level]
    allowed = "one point" if tolerance == 0.01 else "half a point"
    result.line(abs(utilization - target) <= tolerance + 1e-9,
                f"start utilization {100 * utilization:.2f}% with {count} spare cells, {100 * cells / free:.2f}% "
                f"without, against {100 * target:.0f}% ({allowed} either way), from {os.path.relpath(design.path)}")
    if result.level in TOP_LAYER:
        x0, y0, x1, y1 = design.die
        result.line(True, f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, core {core[2] - core[0]:.3f} x "
                    f"{core[3] - core[1]:.3f} um")


def sram_rows(result, design, sizes, macro):
    """The deep member's SRAMs in two rows by bit slice, each ordered as the release member's row."""
    srams = [(name, box_of(component, sizes), component[2]) for name, component in design.components.items()
             if component[0] == macro]
    expected = len(SRAM_ROWS) * len(SRAM_ORIENTATIONS)
    if len(srams) != expected:
        result.line(False, f"{len(srams)} {macro} where the plan has {expected}")
        return
    rows = sorted({round(box[1], 3) for _, box, _ in srams})
    if len(rows) != len(SRAM_ROWS):
        result.line(False, f"SRAMs in {len(rows)} rows at y = {', '.join(f'{y:.3f}' for y in rows)} um, "
                    f"where the plan has {len(SRAM_ROWS)}")
        return
    for number, (y, slices) in enumerate(zip(rows, SRAM_ROWS)):
        row = sorted((box[0], name, orient) for name, box, orient in srams if round(box[1], 3) == y)
        found = []
        for _, name, _ in row:
            match = SRAM_NAME.match(name)
            if not match:
                raise InputError(f"SRAM {name} has no bank and slice in its name")
            found.append((int(match.group(1)), int(match.group(2))))
        planned = [(bank, piece) for piece in slices for bank in (0, 1)]
        orientations = [orient for _, _, orient in row]
        where = "south" if number == 0 else "north"
        result.line(found == planned and orientations == SRAM_ORIENTATIONS,
                    f"{where} SRAM row at y = {y:.3f} um, west to east "
                    + ", ".join(f"bank {bank} slice {piece} {orient}" for (bank, piece), orient in zip(found, orientations))
                    + ("" if found == planned and orientations == SRAM_ORIENTATIONS else
                       ", where the plan has " + ", ".join(f"bank {bank} slice {piece} {orient}" for (bank, piece), orient
                                                        in zip(planned, SRAM_ORIENTATIONS))))


def routing_layers(result, design):
    top = TOP_LAYER[result.level]
    if not design.wire_layers:
        result.line(False, f"routing layers cannot be judged: no routed wires in {os.path.relpath(design.path)}")
        return
    groups = (("signal wires", design.wire_layers), ("supply wires", design.supply_layers), ("pins", design.pin_layers))
    high = [name for name, layers in groups if layers and max(layers) > top]
    result.line(not high, ", ".join(f"{name} on M{min(layers)} to M{max(layers)}" for name, layers in groups if layers)
                + f" (at most M{top}), from {os.path.relpath(design.path)}")


def member_row(result, design, members):
    """The members in one row along the south edge, no farther from it than a channel."""
    x0, y0, x1, y1 = design.die
    bottoms = sorted({round(box[1], 3) for box in members})
    edge = min(box[1] for box in members) - y0
    west = min(box[0] for box in members) - x0
    east = x1 - max(box[2] for box in members)
    result.line(len(bottoms) == 1 and 0 <= edge <= CHANNEL_LIMIT,
                f"member row {edge:.3f} um above the south edge (at most {CHANNEL_LIMIT:.0f} um), "
                + ("in one row" if len(bottoms) == 1 else f"not in one row (y = {bottoms})")
                + f", {west:.3f} um from the west edge and {east:.3f} um from the east edge")


def slvt_share(result, design, macros):
    counted = [component[0] for component in design.components.values()
               if component[0] not in macros and not component[0].startswith(PHYSICAL_ONLY)]
    if not counted:
        raise InputError(f"{design.path} has no standard cells")
    slvt = sum(1 for master in counted if master.endswith("_SL"))
    share = slvt / len(counted)
    result.line(share <= SLVT_LIMIT, f"SLVT share {100 * share:.1f}% of {len(counted)} cells "
                f"(at most {100 * SLVT_LIMIT:.0f}%), from {os.path.relpath(design.path)}")


def ir_drop(result, report_path, estimate_path):
    limit = IR_LIMIT[result.level]
    estimate = ""
    if estimate_path and os.path.isfile(estimate_path):
        with open(estimate_path) as source:
            drops = [float(value) for value in re.findall(r"Percentage drop\s*:\s*([\d.]+)", source.read())]
        if drops:
            estimate = f" (placement estimate {max(drops):.2f}%, not judged)"
    figure = None
    if os.path.isfile(report_path):
        with open(report_path) as source:
            try:
                figure = json.load(source).get("figures", {}).get("ir_drop_pct")
            except json.JSONDecodeError:
                raise InputError(f"{report_path} cannot be read")
    if figure is None:
        result.line(False, f"IR drop not yet measured: no sign-off figure in {os.path.relpath(report_path)}{estimate}")
        return
    result.line(figure <= limit, f"IR drop {figure:.2f}% (at most {limit:.0f}%), from sign-off{estimate}")


def edge_of(design, point):
    x0, y0, x1, y1 = design.die
    distances = {"west": point[0] - x0, "east": x1 - point[0], "south": point[1] - y0, "north": y1 - point[1]}
    return min(distances, key=distances.get)


def bus_bits(design, pattern):
    found = []
    for name in design.pins:
        match = re.fullmatch(pattern, name)
        if match:
            found.append((int(match.group(1)) if match.groups() and match.group(1) else 0, name))
    return [name for _, name in sorted(found)]


def bit_major(names, width):
    def key(name):
        index = int(re.search(r"\[(\d+)\]$", name).group(1))
        return (index % width, index // width)
    return sorted(names, key=key)


def partition_pin(component, sizes, block_pins, pin):
    """Centre of a partition pin on the top, in R0 or MY."""
    master, place, orient = component
    x, y = block_pins.get(master, {}).get(pin, (None, None))
    if x is None:
        raise InputError(f"{master} has no pin {pin} in its LEF")
    if orient == "MY":
        x = sizes[master][0] - x
    elif orient != "R0":
        raise InputError(f"{master} placed in {orient}")
    return (place[0] + x, place[1] + y)


def misaligned(pins, pairs):
    """Top pins that do not stand straight under or over their partition pin."""
    return [name for name, target in pairs if abs(pins[name][0] - target[0]) > PIN_TOLERANCE]


def top_floorplan(result, design, sizes, block_pins, member_master):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    result.line(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"aspect ratio {aspect:.3f}:1 ({x1 - x0:.3f} x {y1 - y0:.3f} um) against {ASPECT}:1 within 1%")

    members = []
    for index in range(MEMBERS):
        component = design.components.get(f"u_member{index}")
        if component is None:
            raise InputError(f"{design.path} has no u_member{index}")
        if component[0] != member_master:
            raise InputError(f"u_member{index} is a {component[0]}, not a {member_master}")
        members.append(box_of(component, sizes))
    if "u_demux" not in design.components:
        raise InputError(f"{design.path} has no u_demux")
    demux = box_of(design.components["u_demux"], sizes)

    row = sorted(members)
    gaps = [right[0] - left[2] for left, right in zip(row, row[1:])]
    order = [box[0] for box in members] == sorted(box[0] for box in members)
    result.line(order, "members placed west to east in order u_member0 to u_member3")
    result.line(0 <= min(gaps) and max(gaps) <= CHANNEL_LIMIT,
                "channels between members " + ", ".join(f"{gap:.3f}" for gap in gaps)
                + f" um (at most {CHANNEL_LIMIT:.0f} um)")
    if result.level in TOP_LAYER:
        member_row(result, design, members)
    below = [box for box in members if box[0] < demux[2] and demux[0] < box[2]]
    if not below:
        result.line(False, "no member lies under the demux")
    else:
        gap = demux[1] - max(box[3] for box in below)
        result.line(0 <= gap <= CHANNEL_LIMIT,
                    f"channel between the member row and the demux {gap:.3f} um (at most {CHANNEL_LIMIT:.0f} um)")

    # Pins
    missing = [name for name in ("core_clk", "ahb_clk", "mux_ca") if name not in design.pins]
    if missing:
        raise InputError(f"{design.path} has no pins {missing}")
    unplaced = [name for name, point in design.pins.items() if point is None]
    result.line(not unplaced, "every pin placed" + (f", not {unplaced[:3]}" if unplaced else ""))
    pins = {name: point for name, point in design.pins.items() if point is not None}

    rx_groups = []
    aligned = []
    for member in range(MEMBERS):
        names = bit_major(bus_bits(design, rf"rx{member}_data\[(\d+)\]"), 66) + [f"rx{member}_valid"]
        names = [name for name in names if name in pins]
        if len(names) != 199:
            raise InputError(f"{design.path}: {len(names)} pins of member {member}, not 199")
        rx_groups.append(names)
        component = design.components[f"u_member{member}"]
        aligned += [(name, partition_pin(component, sizes, block_pins, name.replace(f"rx{member}_", "rx_")))
                    for name in names]
    rx = [name for names in rx_groups for name in names]
    wrong = [name for name in rx if edge_of(design, pins[name]) != "south"]
    result.line(not wrong, f"{len(rx)} rx pins on the south edge" + (f", not {wrong[:3]}" if wrong else ""))
    spans = [(min(pins[name][0] for name in names), max(pins[name][0] for name in names)) for names in rx_groups]
    result.line(all(left[1] < right[0] for left, right in zip(spans, spans[1:])),
                "rx pins in member order west to east: "
                + ", ".join(f"rx{index} {low:.1f} to {high:.1f}" for index, (low, high) in enumerate(spans)))
    breaks = []
    for names in rx_groups:
        data = names[:-1]
        breaks += [data[index + 1] for index in range(len(data) - 1) if pins[data[index + 1]][0] <= pins[data[index]][0]]
    result.line(not breaks, "rx data pins in bit-major order west to east" + (f", not {breaks[:3]}" if breaks else ""))

    client = []
    breaks = []
    for bus, width in (("client_data", 66), ("client_id", 16), ("client_valid", 1)):
        names = bit_major(bus_bits(design, rf"{bus}\[(\d+)\]"), width)
        if not names:
            raise InputError(f"{design.path} has no {bus} pins")
        client += names
        breaks += [names[index + 1] for index in range(len(names) - 1)
                   if pins[names[index + 1]][0] <= pins[names[index]][0]]
        aligned += [(name, partition_pin(design.components["u_demux"], sizes, block_pins, name)) for name in names]
    wrong = [name for name in client if edge_of(design, pins[name]) != "north"]
    result.line(not wrong, f"{len(client)} client pins on the north edge" + (f", not {wrong[:3]}" if wrong else ""))
    result.line(not breaks, "client pins in bit-major order west to east" + (f", not {breaks[:3]}" if breaks else ""))

    off = misaligned(pins, aligned)
    result.line(not off, f"{len(aligned)} rx and client pins straight under or over their partition pins"
                + (f", {len(off)} not, such as {off[:3]}" if off else ""))

    west = sorted(name for name in pins
                  if name.startswith(("ahb_", "mux_", "scan_")) or name in ("core_rst_n", "ahb_resetn"))
    wrong = [name for name in west if edge_of(design, pins[name]) != "west"]
    result.line(not wrong, f"{len(west)} AHB-Lite, mux, reset and scan pins on the west edge"
                + (f", not {wrong[:3]}" if wrong else ""))

    clock = pins["core_clk"]
    between = members[1][2] < clock[0] < members[2][0]
    result.line(edge_of(design, clock) == "south" and between,
                f"core_clk on the {edge_of(design, clock)} edge at {clock[0]:.3f} um, "
                f"{'' if between else 'not '}between members 1 and 2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(IR_LIMIT))
    parser.add_argument("--def", dest="layout", required=True, help="latest DEF: final, else placed")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan (partitions)")
    parser.add_argument("--settings", help="the level's flow settings, for the macro halo (partitions)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro or partition masters")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--ir-estimate", help="the flow's drop estimate, printed beside the figure")
    args = parser.parse_args()

    result = Result(args.level)
    try:
        macros = set(args.macro)
        sizes, block_pins = read_lefs(args.lef, macros)
        layout = Def(args.layout)
        unknown = sorted({component[0] for component in layout.components.values()} - set(sizes))
        if unknown:
            raise InputError(f"no LEF for {unknown[:5]}")
        if args.level in PARTITIONS:
            if not args.floorplan_def or not args.settings:
                raise InputError("a partition needs --floorplan-def and --settings")
            settings = read_settings(args.settings)
            halo = (float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
            start_utilization(result, Def(args.floorplan_def), sizes, macros, halo, PARTITIONS[args.level],
                              spare_area(layout, sizes))
            if args.level == "fxdm_member_deep":
                sram_rows(result, layout, sizes, "fakeram_256x128")
        else:
            top_floorplan(result, layout, sizes, block_pins, TOPS[args.level])
            count, area = spare_area(layout, sizes)
            result.line(True, f"{count} spare cells ({area:.1f} um2), from {os.path.relpath(layout.path)}")
        if args.level in TOP_LAYER:
            routing_layers(result, layout)
        slvt_share(result, layout, macros)
        ir_drop(result, args.signoff_report, args.ir_estimate)
    except (InputError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"{args.level}: FAIL targets cannot be checked: {error}")
        return 1
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
