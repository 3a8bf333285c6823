import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LAYER_RATIOS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
                "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]
LAYER_FAMILIES = {"metal": LAYER_RATIOS[0::2], "via": LAYER_RATIOS[1::2]}

# Property that each cumulative rule compares with its limit
METAL_SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
VIA_SUMS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
RATIO_PROPERTY = {f"Ant.b_{name}": key for name, key in METAL_SUMS.items()}
RATIO_PROPERTY.update({f"Ant.d_{name}": key for name, key in VIA_SUMS.items()})

# The strict deck never sets its diode flag, so Ant.e and Ant.f stay empty
REQUIRED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + sorted(RATIO_PROPERTY)
LISTED_NETS = 20
LISTED_FAILS = 20

PROPERTY_VALUE = re.compile(r"\[#(\w+)\] float: (-?[\d.]+(?:e[-+]?\d+)?)")
SHAPE_VALUE = re.compile(r"(polygon|box): \(([-\d.,;e]+)\)")
LIMIT = re.compile(r"[=:] *(\d+(?:\.\d+)?)\.?$")
TRANS = re.compile(r"(r0|r90|r180|r270|m0|m45|m90|m135)(?: \*([\d.]+))? (-?[\d.]+),(-?[\d.]+)")


def text(element, tag):
    child = element.find(tag)
    return "" if child is None or child.text is None else child.text.strip()


def transform(trans, point):
    match = TRANS.fullmatch(trans)
    if not match:
        raise ValueError(f"cannot read the placement '{trans}'")
    code, scale, dx, dy = match.group(1), float(match.group(2) or 1), float(match.group(3)), float(match.group(4))
    x, y = point[0] * scale, point[1] * scale
    x, y = {"r0": (x, y), "r90": (-y, x), "r180": (-x, -y), "r270": (y, -x),
            "m0": (x, -y), "m45": (y, x), "m90": (-x, y), "m135": (-y, -x)}[code]
    return x + dx, y + dy


def read_cells(section):
    if section is None:
        raise ValueError("the report has no cells section")
    cells = {}
    for cell in section.findall("cell"):
        name = text(cell, "name")
        variant = text(cell, "variant")
        key = f"{name}:{variant}" if variant else name
        holder = cell.find("references")
        references = [(text(ref, "parent"), text(ref, "trans")) for ref in ([] if holder is None else holder.findall("ref"))]
        cells[key] = references
    return cells


def place(cells, cell, point, top):
    # The report keeps one placement of a cell however often the cell is
    # placed, so a gate inside a cell is shown in that one.
    seen = set()
    where = "" if cell == top else f" in {cell}"
    while cell != top:
        references = cells.get(cell)
        if references is None:
            raise ValueError(f"item in cell '{cell}', which the report does not list")
        if len(references) != 1:
            return point, f" in {cell} ({len(references)} placements, cell coordinates)"
        if cell in seen:
            raise ValueError(f"cell '{cell}' is placed inside itself")
        seen.add(cell)
        parent, trans = references[0]
        point = transform(trans, point)
        cell = parent
    return point, where


def read_item(item, number):
    category = text(item, "category").strip("'")
    cell = text(item, "cell")
    shapes = []
    properties = {}
    values = item.find("values")
    for value in [] if values is None else values.findall("value"):
        content = (value.text or "").strip()
        match = PROPERTY_VALUE.fullmatch(content)
        if match:
            properties[match.group(1)] = float(match.group(2))
            continue
        match = SHAPE_VALUE.fullmatch(content)
        if match:
            points = [tuple(float(part) for part in pair.split(",")) for pair in match.group(2).split(";")]
            if any(len(point) != 2 for point in points):
                raise ValueError(f"item {number}: cannot read '{content}'")
            shapes.append(points)
            continue
        raise ValueError(f"item {number} ({category}): cannot read '{content}'")
    if not category or not cell:
        raise ValueError(f"item {number} has no category or no cell")
    if not shapes:
        raise ValueError(f"item {number} ({category}) has no shape")
    return category, cell, shapes, properties


def centre(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("--metal-bar", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    misses = []
    try:
        path = Path(arguments.lyrdb)
        if not path.is_file():
            raise OSError(f"no report {path}")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise ValueError(f"{path}: {error}")
        if root.tag != "report-database":
            raise ValueError(f"{path} is not a report database")
        if "antenna_strict" not in text(root, "generator"):
            raise ValueError(f"{path} does not come from the strict antenna deck ({text(root, 'generator') or 'no generator'})")
        top = text(root, "top-cell")
        if not top:
            raise ValueError(f"{path} names no top cell")

        # CATEGORIES
        limits = {}
        categories = root.find("categories")
        for category in [] if categories is None else categories.findall("category"):
            name = text(category, "name")
            match = LIMIT.search(text(category, "description"))
            limits[name] = float(match.group(1)) if match else None
        for name in REQUIRED:
            if name not in limits:
                raise ValueError(f"{path} has no category {name}")
            if name in RATIO_PROPERTY and limits[name] is None:
                raise ValueError(f"category {name} states no limit")

        def bar_of(name):
            return arguments.metal_bar if name.startswith("Ant.b") else limits[name]

        cells = read_cells(root.find("cells"))

        # ITEMS
        # A net shows once for each gate and each layer that it breaks. It is
        # known by its cell and the ratios of its single layers.
        counts = {name: 0 for name in limits}
        over_counts = {name: 0 for name in limits}
        nets = {}
        others = []
        items = root.find("items")
        for number, item in enumerate([] if items is None else items.findall("item"), 1):
            category, cell, shapes, properties = read_item(item, number)
            if category not in limits:
                raise ValueError(f"item {number} is in category '{category}', which the report does not list")
            counts[category] += 1
            point, where = place(cells, cell, centre(shapes[0]), top)
            if category not in RATIO_PROPERTY:
                others.append((category, point, where))
                over_counts[category] += 1
                continue
            key = RATIO_PROPERTY[category]
            if key not in properties or any(name not in properties for name in LAYER_RATIOS):
                raise ValueError(f"item {number} ({category}) lacks the ratio {key} or a layer's ratio")
            if properties[key] > bar_of(category):
                over_counts[category] += 1
            signature = (cell, tuple(properties[name] for name in LAYER_RATIOS))
            largest = {family: max(names, key=lambda name: properties[name]) for family, names in LAYER_FAMILIES.items()}
            net = nets.setdefault(signature, {"gates": set(), "worst": {}, "largest": largest})
            net["gates"].add((round(point[0], 3), round(point[1], 3), where))
            family = "metal" if category.startswith("Ant.b") else "via"
            if properties[key] > net["worst"].get(family, (0.0, ""))[0]:
                net["worst"][family] = (properties[key], category)

        lines.append(f"{top}: {sum(counts.values())} items in {len(limits)} categories, {len(nets)} nets with ratios listed")
        lines.append(f"{'category':<18} {'limit':>8} {'bar':>8} {'items':>6} {'over':>6}")
        for name in limits:
            bar = None if name in ("Ant.g", "Ant.h", "Ant.i") else bar_of(name)
            shown = "-" if limits[name] is None else f"{limits[name]:g}"
            lines.append(f"{name:<18} {shown:>8} {'-' if bar is None else f'{bar:g}':>8} {counts[name]:>6} {over_counts[name]:>6}")

        # WORST NETS
        rows = []
        for net in nets.values():
            gates = sorted(net["gates"])
            x, y, where = gates[0]
            for family, (ratio, category) in net["worst"].items():
                bar = bar_of(category)
                rows.append((ratio / bar, ratio, bar, category, net["largest"][family], len(gates), x, y, where))
        rows.sort(reverse=True)
        lines.append(f"worst nets, by ratio against the bar (at most {LISTED_NETS}):")
        lines.append(f"{'ratio':>10} {'bar':>6} {'rule':<18} {'largest':<10} {'gates':>5}  first gate um")
        for _, ratio, bar, category, largest, gates, x, y, where in rows[:LISTED_NETS]:
            lines.append(f"{ratio:>10.2f} {bar:>6g} {category:<18} {largest:<10} {gates:>5}  ({x:.2f}, {y:.2f}){where}")
        over = [row for row in rows if row[1] > row[2]]
        for _, ratio, bar, category, _, gates, x, y, where in over[:LISTED_FAILS]:
            misses.append(f"{category} ratio {ratio:.2f} over {bar:g}, gate at ({x:.2f}, {y:.2f}){where}")
        if len(over) > LISTED_FAILS:
            misses.append(f"and {len(over) - LISTED_FAILS} more nets over the bar")
        for category, (x, y), where in others[:LISTED_FAILS]:
            misses.append(f"{category} at ({x:.2f}, {y:.2f}){where}")
        if len(others) > LISTED_FAILS:
            misses.append(f"and {len(others) - LISTED_FAILS} more items of Ant.a, Ant.c and Ant.e to Ant.i")
    except (OSError, ValueError) as error:
        misses.append(str(error))
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"Strict antenna ratios, metal up to {arguments.metal_bar:g}, other rules at the kit's limits: "
                 + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
