import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# A metal-only change may touch these layers, with any datatype. Every
# other layer is a base layer or a marker of the cells and must stay as it
# was.
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
LAYER_MAP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def read_layer_names():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ValueError("PDK_ROOT is not set, so the kit's layer map cannot be read")
    path = Path(root) / LAYER_MAP
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.find("source")
        name = entry.find("name")
        if source is None or name is None or not source.text or not name.text:
            continue
        text = source.text.strip().split("@")[0]
        try:
            layer, datatype = (int(part) for part in text.split("/"))
        except ValueError:
            raise ValueError(f"{path}: source {source.text!r} of {name.text} cannot be read")
        names[(layer, datatype)] = name.text.strip()
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise OSError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        top = tops[0]
    ghosts = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
    if ghosts:
        raise ValueError(f"{path} places {len(ghosts)} cells that it does not hold: {', '.join(ghosts[:5])}")
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def flat_counts(layout, top):
    copies = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        for inst in layout.cell(index).each_inst():
            copies[inst.cell_index] += copies[index] * inst.size()
    counts = Counter()
    for index, count in copies.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += cell.shapes(layer).size() * count
    return counts


def screen(reference, reference_top, layout, layout_top):
    """Boxes of every difference, cell by cell, for each layer key.

    Cells are paired by name. Outside these boxes, placed in the top, both
    GDS hold the same shapes once flattened, so the XOR needs only them.
    """
    boxes = {}
    diff = db.LayoutDiff()

    def note(side, index, key, box):
        if not box.empty():
            boxes.setdefault(key, []).append((side, index, box))

    def shape(side, item):
        if side is reference:
            info, index = diff.layer_info_a(), diff.cell_a().cell_index()
        else:
            info, index = diff.layer_info_b(), diff.cell_b().cell_index()
        note(side, index, (info.layer, info.datatype), item.bbox())

    def instance(side, array):
        cell = (diff.cell_a() if side is reference else diff.cell_b()).cell_index()
        for layer in side.layer_indexes():
            info = side.get_info(layer)
            note(side, cell, (info.layer, info.datatype), array.bbox(side, layer))

    for event in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{event}_in_a_only")(lambda item, *_: shape(reference, item))
        getattr(diff, f"on_{event}_in_b_only")(lambda item, *_: shape(layout, item))
    diff.on_instance_in_a_only(lambda array, *_: instance(reference, array))
    diff.on_instance_in_b_only(lambda array, *_: instance(layout, array))
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts \
        | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
    diff.compare(reference_top, layout_top, flags, 0)
    return boxes


def placements(layout, top, index, found):
    """Every transformation that places a cell in the top."""
    if index not in found:
        if index == top.cell_index():
            found[index] = [db.ICplxTrans()]
        else:
            found[index] = [outer * inner for parent in layout.cell(index).each_parent_inst()
                            for outer in placements(layout, top, parent.parent_cell_index(), found)
                            for inner in parent.child_inst().cell_inst.each_cplx_trans()]
    return found[index]


def clipped(layout, top, index, footprint):
    region = db.Region(db.RecursiveShapeIterator(layout, top, index, footprint, False)) & footprint
    texts = Counter()
    iterator = db.RecursiveShapeIterator(layout, top, index, footprint, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        if footprint.interacting(db.Region(text.bbox().enlarged(1))).count():
            texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return region, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="GDS of the released layout")
    parser.add_argument("--layout", required=True, help="GDS of the changed layout")
    parser.add_argument("--labels", nargs=2, default=["reference", "layout"])
    parser.add_argument("--top", help="top cell, if either GDS holds more than one")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = time.time()
    rows = []
    misses = []
    complete = False
    try:
        names = read_layer_names()
        reference, reference_top = read_layout(arguments.reference, arguments.top)
        layout, layout_top = read_layout(arguments.layout, arguments.top)
        if reference_top.name != layout_top.name:
            raise ValueError(f"top cells differ: {reference_top.name} and {layout_top.name}")
        unit = reference.dbu
        if abs(layout.dbu - unit) > 1e-12:
            raise ValueError(f"database units differ: {unit} and {layout.dbu}")

        # CELL BY CELL
        keys = sorted(layer_keys(reference) | layer_keys(layout))
        indexes = {key: (reference.layer(*key), layout.layer(*key)) for key in keys}
        counts = (flat_counts(reference, reference_top), flat_counts(layout, layout_top))
        boxes = screen(reference, reference_top, layout, layout_top)

        # FLAT XOR
        # Only inside the boxes of the differences, placed in the top.
        found = {id(reference): {}, id(layout): {}}
        for key in keys:
            name = names.get(key, "")
            base = name.split(".")[0] not in METAL_LAYERS
            pair = indexes[key]
            row = {"key": "/".join(map(str, key)), "name": name or "not in the kit's map", "class": "base" if base else "metal",
                   "shapes": [counts[side][index] for side, index in enumerate(pair)], "polygons": 0, "area": 0.0, "texts": 0,
                   "compared": "cells"}
            difference = db.Region()
            if key in boxes:
                footprint = db.Region()
                for side, index, box in boxes[key]:
                    top = reference_top if side is reference else layout_top
                    for trans in placements(side, top, index, found[id(side)]):
                        footprint.insert(box.transformed(trans))
                footprint.merge()
                (before, texts_before), (after, texts_after) = (clipped(side, top, index, footprint) for side, top, index in
                                                                 zip((reference, layout), (reference_top, layout_top), pair))
                difference = (before ^ after).merged()
                row["polygons"] = difference.count()
                row["area"] = difference.area() * unit * unit
                row["texts"] = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
                row["compared"] = "flat"
            row["differs"] = row["polygons"] > 0 or row["texts"] > 0
            if not name:
                misses.append(f"{row['key']} is not in the kit's layer map, so it cannot be classed")
            elif base and row["differs"]:
                box = difference.bbox()
                where = f" within ({box.left * unit:.2f}, {box.bottom * unit:.2f}) to ({box.right * unit:.2f}, {box.top * unit:.2f})" \
                    if not box.empty() else ""
                misses.append(f"base layer {name} ({row['key']}) differs: {row['polygons']} polygons, {row['area']:.3f} um2, "
                              f"{row['texts']} texts{where}")
            rows.append(row)
        if not rows:
            raise ValueError("neither GDS holds a layer")
        complete = True
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        misses.append(str(error))

    # REPORT
    old, new = arguments.labels
    lines = [f"mask list of {new} against {old}",
             f"{new}: {arguments.layout}",
             f"{old}: {arguments.reference}",
             "",
             f"{'GDS':>7}  {'layer':<22} {'class':<5} {old + ' shapes':>12} {new + ' shapes':>12} {'compared':>8} "
             f"{'XOR polygons':>12} {'XOR um2':>12} {'texts':>6}  mask"]
    for row in rows:
        lines.append(f"{row['key']:>7}  {row['name']:<22} {row['class']:<5} {row['shapes'][0]:>12} {row['shapes'][1]:>12} "
                     f"{row['compared']:>8} {row['polygons']:>12} {row['area']:>12.3f} {row['texts']:>6}  {'new' if row['differs'] else 'same'}")
    changed = [row["name"] or row["key"] for row in rows if row["differs"]]
    lines.append("")
    if complete:
        lines.append(f"layers that differ: {', '.join(changed) if changed else 'none'}")
    else:
        lines.append("layers that differ: not known, since the comparison stopped")
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"base layers of {new} equal to {old} in {time.time() - start:.1f} s: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
