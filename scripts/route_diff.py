import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

ORIENTS = {"N", "S", "FN", "FS"}


# LEF
def read_lef(paths):
    """Via shapes by layer, the default wire width of each routing layer and
    the pin shapes of each macro, all in um."""
    vias = {}
    widths = {}
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise OSError(f"no LEF {path}")
        lines = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index] != "END PROPERTYDEFINITIONS":
                    index += 1
            elif keyword == "VIA" and len(words) > 1:
                name = words[1]
                shapes = defaultdict(list)
                layer = None
                while index < len(lines) and not re.match(rf"END\s+{re.escape(name)}\b", lines[index]):
                    parts = lines[index].replace(";", " ").split()
                    if parts and parts[0] == "LAYER":
                        layer = parts[1]
                    elif parts and parts[0] == "RECT":
                        shapes[layer].append(tuple(float(value) for value in parts[1:5]))
                    index += 1
                vias[name] = dict(shapes)
            elif keyword == "LAYER" and len(words) > 1:
                name = words[1]
                while index < len(lines) and not re.match(rf"END\s+{re.escape(name)}\b", lines[index]):
                    parts = lines[index].replace(";", " ").split()
                    if len(parts) == 2 and parts[0] == "WIDTH":
                        widths[name] = float(parts[1])
                    index += 1
            elif keyword == "MACRO":
                name = words[1]
                size = (0.0, 0.0)
                pins = defaultdict(lambda: defaultdict(list))
                pin = None
                layer = None
                while index < len(lines) and lines[index] != f"END {name}":
                    parts = lines[index].replace(";", " ").split()
                    if parts and parts[0] == "SIZE":
                        size = (float(parts[1]), float(parts[3]))
                    elif parts and parts[0] == "PIN":
                        pin = parts[1]
                    elif parts and parts[0] == "OBS":
                        pin = None
                    elif parts and parts[0] == "LAYER":
                        layer = parts[1]
                    elif parts and parts[0] == "RECT" and pin:
                        pins[pin][layer].append(tuple(float(value) for value in parts[1:5]))
                    index += 1
                macros[name] = (size, {key: dict(value) for key, value in pins.items()})
    return vias, widths, macros


# DEF
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def generated_vias(text, units):
    """Metal shapes of the DEF's own via arrays (VIARULE form)."""
    vias = {}
    for words in statements(text, "VIAS"):
        name = words[1]
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                fields[words[index + 1]] = []
                key = words[index + 1]
                index += 2
                continue
            fields[key].append(words[index])
            index += 1
        if "VIARULE" not in fields:
            raise ValueError(f"via {name} has no VIARULE, which this script does not read")
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        bottom, cut, top = fields["LAYERS"]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = {}
        for layer, (enclosure_x, enclosure_y) in ((bottom, (bottom_x, bottom_y)), (top, (top_x, top_y))):
            half_x = (width / 2 + enclosure_x) / units
            half_y = (height / 2 + enclosure_y) / units
            shapes[layer] = [(-half_x, -half_y, half_x, half_y)]
        shapes[cut] = [(-width / 2 / units, -height / 2 / units, width / 2 / units, height / 2 / units)]
        vias[name] = shapes
    return vias


def read_def(path):
    if not Path(path).is_file():
        raise OSError(f"no DEF {path}")
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path} gives no units")
    units = int(match.group(1))
    components = {}
    for words in statements(text, "COMPONENTS"):
        if "(" not in words:
            continue
        at = words.index("(")
        components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
    nets = {}
    for words in statements(text, "NETS"):
        name = words[1]
        pins = []
        records = Counter()
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        routing = False
        layer = None
        point = None
        while index < len(words):
            word = words[index]
            if word == "+":
                routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                index += 2
                layer = None
                if routing:
                    layer = words[index]
                    point = None
                    index += 1
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                layer = words[index + 1]
                point = None
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    records[("wire", layer, min(point, (x, y)), max(point, (x, y)))] += 1
                point = (x, y)
                index = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                records[("patch", layer, (point[0] + dx1, point[1] + dy1), (point[0] + dx2, point[1] + dy2))] += 1
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                raise ValueError(f"net {name} uses {word}, which this script does not read")
            else:
                records[("via", word, point, point)] += 1
                index += 1
        nets[name] = (pins, records)
    return units, components, nets, generated_vias(text, units)


# SHAPES
def record_shapes(record, layer, vias, widths, units):
    """Rectangles, in database units, that a route record draws on a layer."""
    kind, name, first, second = record
    if kind == "via":
        return [tuple(round(value * units) + first[axis % 2] for axis, value in enumerate(rect))
                for rect in vias[name].get(layer, [])]
    if name != layer:
        return []
    if kind == "patch":
        return [(first[0], first[1], second[0], second[1])]
    half = round(widths[layer] * units / 2)
    return [(first[0] - half, first[1] - half, second[0] + half, second[1] + half)]


def placed_pin(component, pin, layer, macros, units):
    master, x, y, orient = component
    if orient not in ORIENTS:
        raise ValueError(f"orientation {orient} of a {master} is not read here")
    (width, height), pins = macros[master]
    rects = []
    for left, bottom, right, top in pins.get(pin, {}).get(layer, []):
        if orient in ("S", "FN"):
            left, right = width - right, width - left
        if orient in ("S", "FS"):
            bottom, top = height - top, height - bottom
        rects.append((x + round(left * units), y + round(bottom * units), x + round(right * units), y + round(top * units)))
    return rects


def region(rects):
    result = db.Region()
    for rect in rects:
        result.insert(db.Box(*rect))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer", default="Metal1", help="layer whose changed shapes are listed")
    parser.add_argument("--gds", nargs=2, metavar=("BEFORE", "AFTER"), help="GDS of both layouts")
    parser.add_argument("--gds-layer", default="8/0")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        lef_vias, widths, macros = read_lef(arguments.lef)
        before = read_def(arguments.before)
        after = read_def(arguments.after)
        units = before[0]
        if after[0] != units:
            raise ValueError("the two DEF have different units")
        vias = dict(lef_vias)
        vias.update(before[3])
        vias.update(after[3])
        layer = arguments.layer

        # RECORDS BY LAYER
        lines += [f"route records of {arguments.after} against {arguments.before}", "",
                  f"{'layer':<10} {'kind':<6} {'removed':>8} {'added':>8} {'nets':>6}"]
        changes = {}
        for name in sorted(set(before[2]) | set(after[2])):
            old = before[2].get(name, ([], Counter()))[1]
            new = after[2].get(name, ([], Counter()))[1]
            if old != new:
                changes[name] = (old - new, new - old)
        table = defaultdict(lambda: [0, 0, set()])
        for name, (removed, added) in changes.items():
            for side, records in enumerate((removed, added)):
                for record, count in records.items():
                    kind, what = record[0], record[1]
                    layers = [what] if kind != "via" else sorted(vias[what]) if what in vias else [f"via {what}"]
                    for touched in layers:
                        row = table[(touched, kind)]
                        row[side] += count
                        row[2].add(name)
        for (touched, kind), (removed, added, names) in sorted(table.items()):
            lines.append(f"{touched:<10} {kind:<6} {removed:>8} {added:>8} {len(names):>6}")
        unknown = sorted({key[0] for key in table if key[0].startswith("via ")})
        if unknown:
            raise ValueError(f"vias without a definition: {', '.join(unknown)}")
        lines.append(f"nets whose routes differ: {len(changes)}")

        # SHAPES ON THE LAYER
        # Each changed shape is tested against the pin shapes of the cells
        # on its net, in either layout.
        lines += ["", f"changed {layer} shapes", f"{'side':<8} {'net':<40} {'record':<26} {'at (um)':<22} {'inside':<28}"]
        drawn = {"removed": [], "added": []}
        outside = 0
        for name, (removed, added) in changes.items():
            pins = set(before[2].get(name, ([], None))[0]) | set(after[2].get(name, ([], None))[0])
            pin_rects = []
            for instance, pin in pins:
                for side in (before, after):
                    if instance in side[1]:
                        pin_rects += [(instance, pin, rect) for rect in placed_pin(side[1][instance], pin, layer, macros, units)]
            for side, records in (("removed", removed), ("added", added)):
                for record, count in records.items():
                    for rect in record_shapes(record, layer, vias, widths, units):
                        drawn[side] += [rect] * count
                        owner = [f"{instance}/{pin}" for instance, pin, pin_rect in pin_rects
                                 if (region([rect]) - region([pin_rect])).is_empty()]
                        if not owner:
                            outside += count
                        label = f"{record[0]} {record[1]}" if record[0] == "via" else f"{record[0]}"
                        where = f"({rect[0] / units:.3f}, {rect[1] / units:.3f})"
                        lines.append(f"{side:<8} {name:<40} {label:<26} {where:<22} {owner[0] if owner else 'no pin':<28}"
                                     + (f" x{count}" if count > 1 else ""))
        lines += ["", f"{layer} shapes removed {len(drawn['removed'])}, added {len(drawn['added'])}, "
                      f"outside the pins of their nets' cells {outside}"]
        if outside:
            failures.append(f"{outside} changed {layer} shapes lie outside the pins of their nets' cells")

        # GDS
        # The merge writes the DEF's routes into the top cell and the cells'
        # own layout below it, so the two are read apart.
        if arguments.gds:
            layer_number, datatype = (int(part) for part in arguments.gds_layer.split("/"))
            tops = []
            for path in arguments.gds:
                if not Path(path).is_file():
                    raise OSError(f"no GDS {path}")
                layout = db.Layout()
                layout.read(path)
                if len(layout.top_cells()) != 1:
                    raise ValueError(f"{path} has {len(layout.top_cells())} top cells")
                tops.append((layout, layout.top_cells()[0], layout.layer(layer_number, datatype)))
            if abs(tops[0][0].dbu * units - 1) > 1e-9 or abs(tops[1][0].dbu * units - 1) > 1e-9:
                raise ValueError("GDS and DEF units differ")
            # The merge writes each DEF via as a placed via cell, so a via's
            # shape on the layer is neither a top cell shape nor a cell's own.
            lines.append("")
            for label, (layout, top, index) in zip(("before", "after"), tops):
                placed = Counter()
                for child in top.each_inst():
                    if child.cell.name not in macros and not child.cell.bbox_per_layer(index).empty():
                        placed[child.cell.name] += child.size()
                lines.append(f"{label}: {arguments.gds_layer} shapes of the top cell {top.shapes(index).size()}, "
                             f"placed via cells on it {sum(placed.values())} "
                             f"({', '.join(f'{name} {count}' for name, count in sorted(placed.items()))})")
            changed = region(drawn["removed"] + drawn["added"])
            window = changed.sized(2 * units)
            merged = []
            for label, (layout, top, index) in zip(("before", "after"), tops):
                iterator = db.RecursiveShapeIterator(layout, top, index, window, False)
                everything = db.Region(iterator).merged()
                iterator = db.RecursiveShapeIterator(layout, top, index, window, False)
                iterator.unselect_all_cells()
                iterator.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name in macros])
                cells = db.Region(iterator).merged()
                lines.append(f"{label}: changed DEF shapes outside the cells' own {arguments.gds_layer}: "
                             f"{(changed - cells).count()}, outside all {arguments.gds_layer}: {(changed - everything).count()}")
                merged.append(everything & window)
            lines.append(f"XOR of the merged {arguments.gds_layer} round the changed shapes: "
                         f"{(merged[0] ^ merged[1]).count()} polygons")
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("route comparison: " + ("FAIL" if failures else "done"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print("\n".join(lines[-12:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
