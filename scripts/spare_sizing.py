import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
TIE = "sg13g2_tielo"
TIE_FANOUT = 8


def read_sizes(root):
    path = Path(root) / LEF
    if not path.is_file():
        raise OSError(f"no cell LEF {path}")
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.M | re.S):
        sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return sizes


def read_gates(path, drop, rename, offset):
    """Gate, cell and target place of each row of a spare plan report."""
    if not Path(path).is_file():
        raise OSError(f"no spare plan report {path}")
    gates = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\S+)\s+(sg13g2_\S+)\s+\S+\s+(-?[\d.]+),\s+(-?[\d.]+)\s", line)
        if not match:
            continue
        name, cell = match.group(1), match.group(2)
        if any(re.fullmatch(pattern, name) for pattern in drop):
            continue
        gates.append((name, rename.get(cell, cell), float(match.group(3)) + offset[0], float(match.group(4)) + offset[1]))
    if not gates:
        raise ValueError(f"{path} lists no gate")
    return gates


def mix(text):
    cells = {}
    for item in text.split(","):
        cell, count = item.split("=")
        cells[cell] = int(count)
    return cells


def inputs(cell):
    # Inputs of each spare type, all of which are tied while it is unused.
    counts = {"sdfrbp": 5, "dfrbp": 3, "mux2": 3, "a22oi": 4, "a21oi": 3, "nand2": 2, "nor2": 2, "inv": 1, "buf": 1}
    for prefix, count in counts.items():
        if cell.startswith(f"sg13g2_{prefix}"):
            return count
    raise ValueError(f"inputs of {cell} not known")


def groups(core, blocked, pitch, full, band_from, band_mix):
    """A group at the centre of each tile, as the flow places them."""
    left, bottom, right, top = core
    columns = max(1, round((right - left) / pitch[0]))
    rows = max(1, round((top - bottom) / pitch[1]))
    width, height = (right - left) / columns, (top - bottom) / rows
    found = []
    for column in range(columns):
        for row in range(rows):
            x, y = left + (column + 0.5) * width, bottom + (row + 0.5) * height
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in blocked):
                continue
            cells = Counter(full)
            if band_from is not None and x >= band_from:
                cells.update(band_mix)
            found.append((x, y, cells))
    return found, (width, height)


def assign(gates, found, reach):
    """Largest matching of gates to spares of their type within reach."""
    unplaced = []
    longest = 0.0
    for cell in sorted({gate[1] for gate in gates}):
        wanted = [gate for gate in gates if gate[1] == cell]
        slots = [(x, y) for x, y, cells in found for _ in range(cells.get(cell, 0))]
        near = [[slot for slot, (x, y) in enumerate(slots) if abs(x - gate[2]) + abs(y - gate[3]) <= reach] for gate in wanted]
        owner = {}

        def augment(index, seen):
            for slot in near[index]:
                if slot not in seen:
                    seen.add(slot)
                    if slot not in owner or augment(owner[slot], seen):
                        owner[slot] = index
                        return True
            return False

        for index in range(len(wanted)):
            if not augment(index, set()):
                unplaced.append(wanted[index][0])
        for slot, index in owner.items():
            longest = max(longest, abs(slots[slot][0] - wanted[index][2]) + abs(slots[slot][1] - wanted[index][3]))
    return unplaced, longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan_report", help="report of the ECO's spare plan, whose gate targets are mapped")
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--blocked", nargs=4, type=float, action="append", default=[], help="tiles centred here hold no group")
    parser.add_argument("--pitch", nargs=2, type=float, required=True)
    parser.add_argument("--mix", type=mix, required=True, help="CELL=N,... of every group")
    parser.add_argument("--band-from", type=float, help="groups east of this x take the band's cells as well")
    parser.add_argument("--band-mix", type=mix, default={})
    parser.add_argument("--drop", nargs="*", default=[], help="gates that the spares make unnecessary")
    parser.add_argument("--rename", nargs="*", default=[], help="OLD=NEW cell types")
    parser.add_argument("--offset", nargs=2, type=float, default=[0.0, 0.0], help="shift of the targets onto another outline, um")
    parser.add_argument("--reach", type=float, default=200.0)
    arguments = parser.parse_args()

    try:
        root = Path(__import__("os").environ.get("PDK_ROOT", "/opt/pdk"))
        sizes = read_sizes(root)
        gates = read_gates(arguments.plan_report, arguments.drop, dict(item.split("=") for item in arguments.rename),
                           arguments.offset)
        found, tile = groups(arguments.core, arguments.blocked, arguments.pitch, arguments.mix, arguments.band_from,
                             arguments.band_mix)
        cells = Counter()
        ties = 0
        for _, _, group in found:
            cells.update(group)
            ties += math.ceil(sum(inputs(cell) * count for cell, count in group.items()) / TIE_FANOUT)
        missing = sorted(cell for cell in set(cells) | {gate[1] for gate in gates} | {TIE} if cell not in sizes)
        if missing:
            raise ValueError(f"cells not in the LEF: {', '.join(missing)}")
        area = sum(sizes[cell] * count for cell, count in cells.items()) + ties * sizes[TIE]
        unplaced, longest = assign(gates, found, arguments.reach)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    print(f"gates {len(gates)}: " + ", ".join(f"{cell} {count}" for cell, count in sorted(Counter(g[1] for g in gates).items())))
    print(f"tiles {tile[0]:.2f} x {tile[1]:.2f} um, farthest point from a group {(tile[0] + tile[1]) / 2:.1f} um")
    print(f"groups {len(found)}, cells {sum(cells.values()) + ties} ({ties} ties), area {area:.0f} um2")
    print(f"longest distance to a spare {longest:.1f} um")
    if unplaced:
        print(f"FAIL: {len(unplaced)} gates without a spare within {arguments.reach:g} um: {', '.join(unplaced)}")
        return 1
    print(f"every gate has a spare within {arguments.reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
