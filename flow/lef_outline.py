"""Give a rectilinear level's abstract its true outline.

The abstract writer closes every layer over the bounding box of the die.
This rewrites each such obstruction as the rectangles of the die polygon,
read from the routed DEF, and adds the polygon on the OVERLAP layer, so that
a neighbour can be placed in the notch.
"""
import re
import sys


def die_polygon(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                return [(x / units, y / units) for x, y in points]
    raise SystemExit(f"{def_path}: no DIEAREA")


def rectangles(polygon):
    # Cut the rectilinear polygon into horizontal bands between its y values.
    ys = sorted({y for _, y in polygon})
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    bands = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in vertical if y0 < middle < y1)
        if len(crossings) % 2:
            raise SystemExit("outline is not closed")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            bands.append((left, low, right, high))
    return bands


def main(def_path, lef_path):
    polygon = die_polygon(def_path)
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    box = f"RECT  {min(xs):g} {min(ys):g} {max(xs):g} {max(ys):g} ;"
    bands = rectangles(polygon)
    text = open(lef_path).read()
    count = text.count(box)
    if count == 0:
        raise SystemExit(f"{lef_path}: no obstruction over the bounding box")
    cut = " ;\n     ".join(f"RECT  {a:g} {b:g} {c:g} {d:g}" for a, b, c, d in bands) + " ;"
    text = text.replace(box, cut)
    overlap = "    LAYER OVERLAP ;\n     POLYGON  " + " ".join(f"{x:g} {y:g}" for x, y in polygon) + " ;\n"
    text = text.replace("  OBS\n", "  OBS\n" + overlap, 1)
    open(lef_path, "w").write(text)
    print(f"{lef_path}: {count} obstructions cut into {len(bands)} rectangles of the outline")


if __name__ == "__main__":
    main(*sys.argv[1:])
