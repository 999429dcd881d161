"""Stream a routed level to GDS: the DEF's wiring with the cells' own layouts.

Run in KLayout's batch mode:

    klayout -zz -r flow/gds.py -rd def=FINAL.def -rd top=LEVEL -rd out=FINAL.gds
        -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd tech=PLATFORM.lyt
        -rd black_boxes="fakeram.*"
"""

import re
import sys

import klayout.db as db


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so print and give a number.
    print(f"gds.py: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def main():
    def_file = setting("def")
    top_name = setting("top")
    out_file = setting("out")
    lef_files = setting("lefs").split()
    gds_files = setting("gds").split()
    black_boxes = re.compile(globals().get("black_boxes") or "^$")

    # The platform's layer map and LEF/DEF options, with the LEFs given by
    # their full paths: the technology names them relative to its own folder.
    tech = db.Technology()
    tech.load(setting("tech"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False

    # Cells are resolved from their own layouts, not drawn from LEF.
    libraries = []
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    lefdef.macro_layouts = libraries

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"the DEF has no cell {top_name}")

    # Every cell below the top must have come with a layout, but the black
    # boxes, which have none in the kit.
    faults = 0
    empty = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.name.startswith("VIA"):
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if black_boxes.match(cell.name):
                empty.append(cell.name)
            else:
                print(f"no layout for cell {cell.name}", file=sys.stderr)
                faults += 1
    for cell in layout.top_cells():
        if cell.name != top_name:
            print(f"stray top cell {cell.name}", file=sys.stderr)
            faults += 1
    if faults:
        fail(f"{faults} faults, no GDS written")

    layout.write(out_file)

    # The written file must open with the level as its only top cell and
    # every instance of the DEF.
    written = db.Layout()
    written.read(out_file)
    tops = [cell.name for cell in written.top_cells()]
    instances = written.cell(top_name).child_instances() if top_name in tops else 0
    if tops != [top_name] or instances != top.child_instances():
        fail(f"{out_file} has top cells {tops} and {instances} instances, "
             f"expected {top_name} with {top.child_instances()}")
    print(f"GDS of {top_name}: {instances} instances of {len(list(top.each_child_cell()))} cells, "
          f"black boxes {' '.join(sorted(set(empty))) or 'none'}")


main()
