"""Fold the partitions' twins of kit cells and vias into the top's own.

    klayout -zz -r flow/fxdm_top_deep/gds_fold.py -rd gds=MERGED.gds -rd top=fxdm_top_deep -rd out=FOLDED.gds
"""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds_fold.py: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def same_content(layout, first, second):
    for layer in layout.layer_indexes():
        shapes = db.Region(first.begin_shapes_rec(layer)) ^ db.Region(second.begin_shapes_rec(layer))
        if not shapes.is_empty():
            return False
        texts = [sorted(str(shape.text) for shape in cell.shapes(layer).each() if shape.is_text())
                 for cell in (first, second)]
        if texts[0] != texts[1]:
            return False
    return True


def main():
    in_file = setting("gds")
    top_name = setting("top")
    out_file = setting("out")

    # Instances keep their identity through edits only in an editable layout.
    layout = db.Layout(True)
    layout.read(in_file)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{in_file} has no cell {top_name}")
    # every kit cell draws on layer 1/0
    shapes_before = sum(1 for _ in top.begin_shapes_rec(layout.layer(1, 0)))

    # A partition's GDS brings its own copy of each kit cell and via, which
    # the merge keeps as a renamed twin (BUFx4_ASAP7_75t_R$1). A twin equal
    # to its original is folded into it, and one that differs stays.
    originals, kept = {}, []
    for twin in layout.each_cell():
        match = re.fullmatch(r"(.+)\$[0-9]+", twin.name)
        original = layout.cell(match.group(1)) if match else None
        if original is None:
            continue
        if same_content(layout, original, twin):
            originals[twin.cell_index()] = original.cell_index()
        else:
            kept.append(twin.name)

    # Instances are taken from their parents, where an edit holds.
    parents = {parent.parent_cell_index() for twin in originals for parent in layout.cell(twin).each_parent_inst()}
    for index in parents:
        for instance in list(layout.cell(index).each_inst()):
            if instance.cell_index in originals:
                instance.cell_index = originals[instance.cell_index]
    for twin in originals:
        if layout.cell(twin).parent_cells():
            fail(f"{layout.cell(twin).name} is still placed after folding")
    folded = [layout.cell(twin).name for twin in originals]
    for twin in originals:
        layout.delete_cell(twin)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"after folding the top cells are {tops}")
    shapes_after = sum(1 for _ in top.begin_shapes_rec(layout.layer(1, 0)))
    if shapes_after != shapes_before:
        fail(f"folding changed the count of layer 1/0 shapes from {shapes_before} to {shapes_after}")
    layout.write(out_file)
    print(f"GDS of {top_name}: {len(folded)} twins folded, {len(kept)} differ and stay {' '.join(kept)}")


main()
