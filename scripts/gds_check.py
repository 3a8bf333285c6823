import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def def_components(path):
    masters = Counter()
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs, ys = [x for x, _ in points], [y for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    if die is None or not masters:
        raise ValueError(f"{path}: no DIEAREA or no COMPONENTS")
    return die, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    misses = []
    lines = []
    try:
        die, masters = def_components(arguments.def_path)
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, ValueError, RuntimeError) as error:
        misses.append(str(error))
        die, masters, layout = None, Counter(), None

    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [arguments.top]:
            misses.append(f"top cells {' '.join(tops) or 'none'}, not {arguments.top}")
        top = layout.cell(arguments.top)
        placed = Counter()
        if top is not None:
            for instance in top.each_inst():
                placed[layout.cell(instance.cell_index).name] += instance.size()
            box = top.dbbox()
            lines.append(f"{arguments.top}: {box.width():g} x {box.height():g} um, {sum(placed.values())} instances")
            if abs(box.left - die[0]) > 0.005 or abs(box.bottom - die[1]) > 0.005 \
                    or abs(box.right - die[2]) > 0.005 or abs(box.top - die[3]) > 0.005:
                misses.append(f"layout spans {box}, the die {die}")

        # Every master of the routed DEF is there with shapes, as often as
        # the DEF places it.
        for master, count in sorted(masters.items()):
            cell = layout.cell(master)
            if cell is None or cell.is_ghost_cell():
                misses.append(f"cell {master} has no layout")
            elif cell.bbox().empty():
                misses.append(f"cell {master} is empty")
            if placed[master] != count:
                misses.append(f"{master}: {placed[master]} instances, the DEF places {count}")
        blocks = sorted(master for master in masters if not master.startswith("sg13g2_"))
        for master in blocks:
            lines.append(f"{master}: {placed[master]} placed")
        lines.append(f"{len(masters)} masters of the DEF, {sum(masters.values())} instances")
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"{Path(arguments.gds).name}: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
