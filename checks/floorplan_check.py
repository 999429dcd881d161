#!/usr/bin/env python3
"""Holds a placed partition to its floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

# DEF orientation names of the orientations the flow uses
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# Side of a macro that holds its signal pins, by orientation (kit macros have
# every pin on their west edge as drawn)
PIN_SIDE = {"R0": "west", "MY": "east", "R180": "east", "MX": "west"}

BUFFERS = ("BUF", "HB", "INV", "CKINV")


def bits(bus, first, last):
    return [f"{bus}[{bit}]" for bit in range(first, last + 1)]


def bit_major(bus, width, blocks):
    return [f"{bus}[{index * width + bit}]" for bit in range(width) for index in range(blocks)]


# Floorplan plan of each partition: macros west to east, pins in edge order
LEVELS = {
    "fxdm_member": {
        "macro": "fakeram_256x128",
        "orientations": ["MY", "R0", "MY", "R0"],
        "abutted": [(1, 2)],
        "at_core_edge": {0: "west", 3: "east"},
        "pins": {
            "south": [bit_major("rx_data", 66, 3), ["rx_valid", "core_clk"]],
            "north": [bit_major("rd_data", 66, 3),
                      ["rd_ready", "rd_frame", "rd_frame_taken", "rd_advance", "rd_start", "frame_start", "overflow"]
                      + bits("oh_lock", 0, 1) + bits("mf_lock", 0, 1) + bits("crc_error", 0, 1)
                      + bits("oh_c", 0, 1) + bits("oh_cr", 0, 1) + bits("oh_ca", 0, 1) + bits("fill", 0, 8)],
        },
        "centred": "core_clk",
        "west_of": [],
        "chains": 4,
    },
    # Two rows that divide the word by bit slice, south row first, either
    # abutting or parted by a strip of at least 4 um; each row is ordered as
    # the release member's single row.
    "fxdm_member_deep": {
        "macro": "fakeram_256x128",
        "orientations": ["MY", "R0", "MY", "R0"],
        "rows": [["g_bank[0].g_sram[0].", "g_bank[1].g_sram[0].", "g_bank[0].g_sram[1].", "g_bank[1].g_sram[1]."],
                 ["g_bank[0].g_sram[2].", "g_bank[1].g_sram[2].", "g_bank[0].g_sram[3].", "g_bank[1].g_sram[3]."]],
        "middle_strip": 4.0,
        "abutted": [(1, 2)],
        "at_core_edge": {0: "west", 3: "east"},
        "pins": {
            "south": [bit_major("rx_data", 66, 3), ["rx_valid", "core_clk"]],
            "north": [bit_major("rd_data", 66, 3),
                      ["rd_ready", "rd_frame", "rd_frame_taken", "rd_advance", "rd_start", "frame_start", "overflow"]
                      + bits("oh_lock", 0, 1) + bits("mf_lock", 0, 1) + bits("crc_error", 0, 1)
                      + bits("oh_c", 0, 1) + bits("oh_cr", 0, 1) + bits("oh_ca", 0, 1) + bits("fill", 0, 9)],
        },
        "centred": "core_clk",
        "west_of": [],
        "chains": 4,
    },
    "fxdm_demux": {
        "macro": "fakeram7_64x256",
        "orientations": ["MY", "R0"],
        "abutted": [],
        "at_core_edge": {0: "west", 1: "east"},
        "pins": {
            "south": [bit_major("member_data", 66, 12),
                      ["advance", "frame", "cal_next", "cal_active", "sched_req", "sched_write",
                       "sched_table", "sched_done", "sched_error", "core_clk"]
                      + bits("sched_entry", 0, 5) + bits("sched_word", 0, 2)
                      + bits("sched_wdata", 0, 31) + bits("sched_rdata", 0, 31)],
            "north": [bit_major("client_data", 66, 12) + bit_major("client_id", 16, 12),
                      bits("client_valid", 0, 11)],
        },
        "centred": "core_clk",
        # schedule and control pins lie west of the member data
        "west_of": [(["advance", "frame", "cal_next", "cal_active", "sched_req", "sched_write",
                      "sched_table", "sched_done", "sched_error"]
                     + bits("sched_entry", 0, 5) + bits("sched_word", 0, 2)
                     + bits("sched_wdata", 0, 31) + bits("sched_rdata", 0, 31), "member_data[0]")],
        "chains": 4,
    },
}


class Def:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.rows = [tuple(int(value) for value in match.groups()) for match in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.row_sites = set(re.findall(r"^ROW \S+ (\S+) ", text, re.M))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            fields = statement.split()
            name, master = unescape(fields[1]), fields[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": ORIENT.get(place.group(4)) if place else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            x, y = (int(place.group(2)), int(place.group(3))) if place else (None, None)
            box = None
            if place and layers:
                _, x0, y0, x1, y1 = layers[0]
                box = (x + int(x0), y + int(y0), x + int(x1), y + int(y1))
            self.pins[name] = {
                "layers": sorted({layer[0] for layer in layers}),
                "x": x,
                "y": y,
                "box": box,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+) ",
                                             "\n".join(self.section(text, "SPECIALNETS"))))
        self.nets = {}
        self.pin_net = {}
        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
            self.nets[name] = members
            for inst, pin in members:
                self.pin_net[(inst, pin)] = name

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    def core(self, row_height):
        # bounding box of the rows: rows are cut around macros but not at the core edge
        height = round(row_height * self.units)
        boxes = [(x, y, x + count * step_x, y + height) for x, y, count, _, step_x, _ in self.rows]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, -1e30
        for low, high in spans:
            if low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += (right - left) * covered
    return area


def row_height(design, sizes):
    heights = {sizes[site][1] for site in design.row_sites}
    if len(heights) != 1:
        raise SystemExit(f"floorplan check cannot run: row sites {sorted(design.row_sites)}")
    return heights.pop()


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, what, detail=""):
        if condition:
            self.passes.append(what)
        else:
            self.failures.append(f"{what}: {detail}" if detail else what)
        return condition


def macro_boxes(design, sizes, master):
    units = design.units
    found = []
    for name, component in design.components.items():
        if component["master"] != master:
            continue
        width, height = sizes[master]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        found.append((x, name, component, (x, y, x + width, y + height)))
    return [item[1:] for item in sorted(found)]


def spare_cells(design):
    return {name: component for name, component in design.components.items() if name.startswith("spare_")}


def check_utilization(check, design, sizes, classes, settings, halo, spares):
    units = design.units
    core = [value / units for value in design.core(row_height(design, sizes))]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = []
    cells = 0.0
    for component in design.components.values():
        master = component["master"]
        if classes.get(master, "").startswith("BLOCK"):
            x, y = component["x"] / units, component["y"] / units
            width, height = sizes[master]
            blocked.append((max(x - halo[0], core[0]), max(y - halo[1], core[1]),
                            min(x + width + halo[0], core[2]), min(y + height + halo[1], core[3])))
        elif not master.startswith(("FILL", "DECAP")):
            width, height = sizes[master]
            cells += width * height
    # spares are added in placement, after the floorplan's netlist
    spare_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in spares.values())
    free = core_area - union_area(blocked)
    utilization = (cells + spare_area) / free
    target = float(settings["start_utilization"])
    check.expect(abs(utilization - target) <= 0.01, "start utilization",
                 f"{100 * utilization:.2f}% with spares against {100 * target:.0f}% (one point allowed)")
    return utilization, cells / free


def check_macro_row(check, design, macros, core, rules, halo):
    """One row of macros, west to east, against the plan's orientations and edges."""
    units = design.units
    for index, ((name, component, box), orient) in enumerate(zip(macros, rules["orientations"])):
        check.expect(component["status"] == "FIXED", f"macro {name} fixed", component["status"])
        check.expect(component["orient"] == orient, f"macro {name} orientation",
                     f"{component['orient']} where the plan has {orient}")
        check.expect(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"macro {name} inside the core", f"{box} outside {core}")
        side = rules["at_core_edge"].get(index)
        if side:
            edge = box[0] - core[0] if side == "west" else core[2] - box[2]
            check.expect(abs(edge) < 0.01, f"macro {name} at the {side} core edge", f"{edge:.3f} um away")
        # the pin edge faces rows, not the core edge or another macro
        pin_side = PIN_SIDE.get(component["orient"])
        front = box[2] if pin_side == "east" else box[0]
        probe = front + (halo[0] + 0.5) * (1 if pin_side == "east" else -1)
        facing_rows = any(x / units <= probe <= (x + count * step) / units and box[1] <= y / units <= box[3]
                          for x, y, count, _, step, _ in design.rows)
        check.expect(facing_rows, f"macro {name} pins face logic", f"no rows on its {pin_side} side")
    for first, second in rules["abutted"]:
        gap = macros[second][2][0] - macros[first][2][2]
        check.expect(abs(gap) < 0.01, f"macros {macros[first][0]} and {macros[second][0]} back to back",
                     f"{gap:.3f} um apart")


def check_macros(check, design, sizes, classes, rules, halo):
    units = design.units
    core = [value / units for value in design.core(row_height(design, sizes))]
    macros = macro_boxes(design, sizes, rules["macro"])
    plan = rules.get("rows")
    expected = len(rules["orientations"]) * (len(plan) if plan else 1)
    check.expect(len(macros) == expected, "macro count",
                 f"{len(macros)} {rules['macro']} against {expected}")
    if len(macros) != expected:
        return
    ys = sorted({round(box[1], 3) for _, _, box in macros})
    if plan:
        if not check.expect(len(ys) == len(plan), f"macros in {len(plan)} rows", f"rows at {ys}"):
            return
        rows = [[macro for macro in macros if round(macro[2][1], 3) == y] for y in ys]
        for number, (row, names) in enumerate(zip(rows, plan)):
            if not check.expect(len(row) == len(names), f"macro row {number} count", f"{len(row)} against {len(names)}"):
                return
            for (name, _, _), expected_name in zip(row, names):
                check.expect(name.startswith(expected_name), f"macro {name} in row {number}",
                             f"where the plan has {expected_name}*")
        # rows either abut or leave room for both halos and a strip between them
        for number in range(1, len(rows)):
            gap = min(box[1] for _, _, box in rows[number]) - max(box[3] for _, _, box in rows[number - 1])
            check.expect(abs(gap) < 0.01 or gap >= 2 * halo[1] + rules["middle_strip"],
                         f"macro rows {number - 1} and {number} stacked",
                         f"{gap:.3f} um apart, under {2 * halo[1] + rules['middle_strip']:.2f} um")
    else:
        rows = [macros]
    for row in rows:
        check_macro_row(check, design, row, core, rules, halo)
    for index, (name, _, box) in enumerate(macros):
        for other, _, other_box in macros[index + 1:]:
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            check.expect(not overlap, f"macros {name} and {other} apart", "they overlap")
    if not plan:
        check.expect(len(ys) == 1, "macros in one row", f"rows at {sorted(ys)}")

    # keep-out: no standard cell within the halo
    intruders = []
    for name, component in design.components.items():
        master = component["master"]
        if classes.get(master, "").startswith("BLOCK") or component["x"] is None:
            continue
        width, height = sizes[master]
        x, y = component["x"] / units, component["y"] / units
        for _, _, box in macros:
            if (x < box[2] + halo[0] - 1e-6 and box[0] - halo[0] + 1e-6 < x + width
                    and y < box[3] + halo[1] - 1e-6 and box[1] - halo[1] + 1e-6 < y + height):
                intruders.append(name)
    check.expect(not intruders, "macro halos clear", f"{len(intruders)} cells inside, such as {intruders[:3]}")


def pin_edge(design, pin):
    x0, y0, x1, y1 = design.die
    if pin["box"] is None:
        return None
    left, bottom, right, top = pin["box"]
    if top >= y1:
        return "north"
    if bottom <= y0:
        return "south"
    if left <= x0:
        return "west"
    if right >= x1:
        return "east"
    return None


def check_pins(check, design, rules, top_layer):
    for edge, groups in rules["pins"].items():
        ordered, anywhere = groups
        missing = [name for name in ordered + anywhere if name not in design.pins]
        check.expect(not missing, f"{edge} pins present", f"missing {missing[:5]}")
        wrong = [name for name in ordered + anywhere
                 if name in design.pins and pin_edge(design, design.pins[name]) != edge]
        check.expect(not wrong, f"{edge} pins on the {edge} edge", f"{len(wrong)} elsewhere, such as {wrong[:5]}")
        positions = [design.pins[name]["x"] for name in ordered if name in design.pins]
        breaks = [ordered[index + 1] for index in range(len(positions) - 1) if positions[index + 1] <= positions[index]]
        check.expect(not breaks, f"{edge} pin order", f"{len(breaks)} pins out of order, first {breaks[:3]}")
    centred = design.pins.get(rules["centred"])
    if centred and centred["x"] is not None:
        middle = (design.die[0] + design.die[2]) / 2
        offset = abs(centred["x"] - middle) / design.units
        check.expect(offset <= 5.0, f"{rules['centred']} at the edge centre", f"{offset:.1f} um off")
    for group, reference in rules["west_of"]:
        limit = design.pins[reference]["x"] if reference in design.pins else None
        late = [name for name in group if name in design.pins and limit is not None and design.pins[name]["x"] >= limit]
        check.expect(not late, f"pins west of {reference}", f"{late[:5]}")
    high = [name for name, pin in design.pins.items() if any(layer_number(layer) > top_layer for layer in pin["layers"])]
    check.expect(not high, f"pins at or below M{top_layer}", f"{high[:5]}")


def check_layers(check, design, top_layer, supply_layer):
    high = sorted(layer for layer in design.special_layers if layer_number(layer) > top_layer)
    check.expect(not high, f"supply wiring at or below M{top_layer}", f"uses {high}")
    for net in ("VDD", "VSS"):
        pin = design.pins.get(net)
        layers = pin["layers"] if pin else []
        check.expect(layers == [f"M{supply_layer}"], f"{net} pins on M{supply_layer}", f"on {layers}")


def check_scan(check, design, rules, settings):
    components = design.components
    flops = sorted(name for name, component in components.items() if component["master"].startswith("SDFH"))
    plain = sorted(name for name, component in components.items() if component["master"].startswith("DFF"))
    check.expect(not plain, "every flop swapped to a scan flop", f"{len(plain)} plain flops, such as {plain[:3]}")

    def through_buffers(net):
        """Nets reached from a net through buffers and inverters."""
        reached, pending = {net}, [net]
        while pending:
            for inst, pin in design.nets.get(pending.pop(), []):
                if inst != "PIN" and pin == "A" and components.get(inst, {}).get("master", "").startswith(BUFFERS):
                    output = design.pin_net.get((inst, "Y"))
                    if output and output not in reached:
                        reached.add(output)
                        pending.append(output)
        return reached

    enable_nets = through_buffers(design.pin_net.get(("PIN", settings.get("scan_enable", "scan_en")), ""))
    loose = [name for name in flops if design.pin_net.get((name, "SE")) not in enable_nets]
    check.expect(not loose, "scan enables connected", f"{len(loose)} flops off the enable, such as {loose[:3]}")

    no_end = settings.get("scan_no_end", "*stage1*")
    chained = {}
    chains = 0
    for index in range(rules["chains"]):
        start = design.pin_net.get(("PIN", f"scan_in[{index}]"))
        end = design.pin_net.get(("PIN", f"scan_out[{index}]"))
        if not check.expect(start is not None and end is not None, f"chain {index} ports connected"):
            continue
        chain = []
        net = start
        while True:
            reached = through_buffers(net)
            loads = [inst for candidate in reached for inst, pin in design.nets.get(candidate, [])
                     if pin == "SI" and inst in components]
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in chained or flop in chain:
                check.expect(False, f"chain {index} has no loop", f"{flop} met twice")
                break
            chain.append(flop)
            net = design.pin_net.get((flop, "QN"))
        closed = end in through_buffers(net) and not loads
        if check.expect(closed and chain, f"chain {index} stitched from scan_in[{index}] to scan_out[{index}]",
                        f"broken after {len(chain)} flops" + (f" at {chain[-1]}" if chain else "")):
            chains += 1
            check.expect(not fnmatch.fnmatchcase(chain[-1], no_end), f"chain {index} end",
                         f"ends on synchronizer stage {chain[-1]}")
        for flop in chain:
            chained[flop] = index
    check.expect(chains == rules["chains"], "scan chain count", f"{chains} of {rules['chains']}")
    outside = [name for name in flops if name not in chained]
    check.expect(not outside, "every scan flop on a chain", f"{len(outside)} left out, such as {outside[:3]}")
    return {index: sum(1 for chain in chained.values() if chain == index) for index in range(rules["chains"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF at the start of placement; default the placed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    rules = LEVELS[args.level]
    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.lef)
    placed = Def(args.placed)
    start = Def(args.floorplan_def) if args.floorplan_def else placed
    halo = (float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
    top_layer = layer_number(settings["routing_layers"].split("-")[-1])
    supply_layer = layer_number(settings.get("supply_pin_layer", f"M{top_layer}"))
    missing = sorted({component["master"] for component in placed.components.values()} - set(sizes))
    if missing:
        raise SystemExit(f"floorplan check cannot run: no LEF for {missing[:5]}")

    check = Check()
    spares = spare_cells(placed)
    utilization, without_spares = check_utilization(check, start, sizes, classes, settings, halo, spares)
    check_macros(check, placed, sizes, classes, rules, halo)
    check_pins(check, placed, rules, top_layer)
    check_layers(check, placed, top_layer, supply_layer)
    lengths = check_scan(check, placed, rules, settings)

    groups = len({name.split("_")[1] for name in spares})
    print(f"{args.level}: start utilization {100 * utilization:.2f}% with {len(spares)} spare cells in {groups} groups, "
          f"{100 * without_spares:.2f}% without, scan chains "
          + " ".join(str(lengths[index]) for index in sorted(lengths)))
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
