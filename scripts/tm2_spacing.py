import argparse
import sys
from pathlib import Path

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SHOWN_UM = 20.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    misses = []
    try:
        if not Path(arguments.gds).is_file():
            raise OSError(f"no GDS {arguments.gds}")
        layout = db.Layout()
        layout.read(arguments.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{arguments.gds} has {len(tops)} top cells")
        top = tops[0]
        unit = layout.dbu
        index = layout.find_layer(*TOP_METAL2)
        metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        metal.merge()

        # WIDE LINES
        # Opening by half the width keeps the parts of a shape that are wider
        # than 5 um, straps and rings included.
        half = round(WIDE_UM / 2 / unit)
        wide = metal.sized(-half).sized(half)

        # SPACING
        # Facing edges closer than 20 um whose projections onto each other
        # overlap by over 50 um, where one edge lies on a wide part.
        run = round(RUN_UM / unit) + 1
        near = metal.space_check(round(SHOWN_UM / unit), False, db.Metrics.Projection, None, run)
        pairs = [pair for pair in near.each() if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty()]
        gaps = sorted(pair.distance() * unit for pair in pairs)
        violations = [pair for pair in pairs if pair.distance() * unit < SPACE_UM - 1e-6]
        lines.append(f"{'design':<12} {'TM2 shapes':>10} {'wide parts':>10} {'pairs':>6} {'closest um':>10} {'under 5 um':>10}")
        closest = f"{gaps[0]:.2f}" if gaps else "-"
        lines.append(f"{top.name:<12} {metal.count():>10} {wide.count():>10} {len(gaps):>6} {closest:>10} {len(violations):>10}")
        for pair in violations[:10]:
            box = pair.bbox()
            misses.append(f"{pair.distance() * unit:.2f} um at ({box.left * unit:.2f}, {box.bottom * unit:.2f}) to ({box.right * unit:.2f}, {box.top * unit:.2f})")
        if len(violations) > 10:
            misses.append(f"and {len(violations) - 10} more")
    except (OSError, RuntimeError, ValueError) as error:
        misses.append(str(error))
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"TopMetal2 lines over {WIDE_UM:.0f} um wide, side by side over {RUN_UM:.0f} um, at least {SPACE_UM:.0f} um apart: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
