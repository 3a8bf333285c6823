import argparse
import hashlib
import re
import sys
from pathlib import Path

from lef_check import read_lef


def wrapper(arguments):
    # The level's model as the only cell under the level's ports, so that the
    # same constraints time both.
    text = Path(arguments.netlist).read_text()
    match = re.search(rf"^module\s+{arguments.top}\s*\((.*?)\);(.*?)^\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{arguments.netlist}: no module {arguments.top}")
    ports = [port.strip() for port in match.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;", match.group(2), re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        raise SystemExit(f"{arguments.netlist}: {len(ports)} ports but {len(declarations)} declarations")
    lines = [f"module {arguments.top}_model ({', '.join(ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {arguments.top} model ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(ports)} ports")
    return 0


def netlist_ports(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", match.group(1), re.M):
        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
        for bit in bits:
            ports[name if bit is None else f"{name}[{bit}]"] = direction
    return ports


def model_arcs(path):
    text = Path(path).read_text()
    parts = re.split(r'\n\s*pin\("([^"]+)"\)\s*\{', text)
    return {parts[index]: set(re.findall(r"timing_type : (\w+)", parts[index + 1])) for index in range(1, len(parts), 2)}


def arcs(arguments):
    # Every port needs the arcs of its kind, unless it is listed as having
    # none or only a setup bound.
    ports = netlist_ports(arguments.netlist, arguments.top)
    lines = [f"{'model':<24} {'ports':>6} {'clocks':>7} {'inputs':>7} {'outputs':>8}"]
    misses = []
    for path in arguments.liberty:
        try:
            found = model_arcs(path)
        except OSError as error:
            misses.append(str(error))
            continue
        counts = {"clock": 0, "input": 0, "output": 0}
        for port, direction in sorted(ports.items()):
            types = found.get(port)
            if types is None:
                misses.append(f"{Path(path).name}: no pin {port}")
                continue
            if port in arguments.none:
                if types:
                    misses.append(f"{Path(path).name}: {port} has arcs, though listed as having none")
                continue
            if port in arguments.clocks:
                needed, kind = {"min_clock_tree_path", "max_clock_tree_path"}, "clock"
            elif direction == "input":
                needed, kind = ({"setup"} if port in arguments.setup_only else {"setup", "hold"}), "input"
            else:
                needed, kind = {"edge"}, "output"
            missing = [word for word in sorted(needed) if not any(word in name for name in types)]
            if missing:
                misses.append(f"{Path(path).name}: {port} has no {' or '.join(missing)} arc")
            else:
                counts[kind] += 1
        for pin in sorted(set(found) - set(ports)):
            misses.append(f"{Path(path).name}: pin {pin} is no port of the netlist")
        lines.append(f"{Path(path).name:<24} {len(found):>6} {counts['clock']:>7} {counts['input']:>7} {counts['output']:>8}")
    if arguments.none:
        lines.append("without arcs: " + " ".join(arguments.none))
    if arguments.setup_only:
        lines.append("setup only: " + " ".join(arguments.setup_only))
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"{arguments.name}: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


def read_slacks(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise ValueError(f"{path}: no heading")
    for line in lines[1:]:
        match = re.fullmatch(r"(\S+) (input|output|inout) (INF|-?\d+\.\d+) (INF|-?\d+\.\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        slacks[match.group(1)] = {"setup": match.group(3), "hold": match.group(4)}
    if not slacks:
        raise ValueError(f"{path}: no pins")
    return slacks


def judge(arguments):
    lines = [f"{'mode':<6} {'corner':<6} {'paths':>6} {'largest ns':>11} {'tolerance ns':>13}  worst pin"]
    misses = []
    untimed = set()
    for mode, corner, model_path, layout_path in arguments.case:
        try:
            model = read_slacks(model_path)
            layout = read_slacks(layout_path)
        except (OSError, ValueError) as error:
            misses.append(str(error))
            lines.append(f"{mode:<6} {corner:<6} {'unread':>6}")
            continue
        for name in sorted(set(model) ^ set(layout)):
            misses.append(f"{mode} {corner}: {name} is on one side only")
        count = 0
        largest = (0.0, "")
        for name in sorted(set(model) & set(layout)):
            if name in arguments.bounded:
                continue
            for check in ("setup", "hold"):
                a, b = model[name][check], layout[name][check]
                if a == "INF" and b == "INF":
                    untimed.add(f"{name} {check}")
                    continue
                if "INF" in (a, b):
                    misses.append(f"{mode} {corner}: {name} {check} is timed by the {'layout' if a == 'INF' else 'model'} only")
                    continue
                count += 1
                difference = float(a) - float(b)
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{name} {check}")
                # An optimistic model can hide a miss only where the slack is
                # small, so its allowance grows with the slack; a pessimistic
                # one costs the chip only margin.
                if difference > arguments.tolerance + arguments.slack_share * max(float(b), 0.0) \
                        or -difference > arguments.pessimism:
                    misses.append(f"{mode} {corner}: {name} {check} slack {a} ns by the model, {b} ns by the layout")
        if count == 0:
            misses.append(f"{mode} {corner}: no path compared")
        lines.append(f"{mode:<6} {corner:<6} {count:>6} {largest[0]:>11.3f} {arguments.tolerance:>13.3f}  {largest[1]}")
    if arguments.bounded:
        lines.append("not compared, bounded by a delay that ignores clock latency: " + " ".join(arguments.bounded))
    if untimed:
        lines.append("untimed on both sides in some mode: " + " ".join(sorted(untimed)))
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"{arguments.name}: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


def pin_shapes(block):
    # A pin's kind and every shape of its ports, each with its layer.
    direction = re.search(r"DIRECTION (\w+)", block)
    use = re.search(r"USE (\w+)", block)
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]):
            shapes.append((layer, words[0], tuple(round(float(word), 3) for word in words[1:])))
    kind = (direction.group(1) if direction else None, use.group(1) if use else None)
    return kind, sorted(shapes)


def outline(path):
    name, size, pins, obstruction = read_lef(path)
    text = Path(path).read_text()
    foreign = re.search(r"^\s*FOREIGN (.*?) ;", text, re.M)
    overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]*);", obstruction)
    shape = {
        "macro": name,
        "foreign": foreign.group(1) if foreign else None,
        "size": f"{size.group(1)} x {size.group(2)} um" if size else None,
        "overlap polygon": " ".join(overlap.group(1).split()) if overlap else None,
    }
    return shape, {pin: pin_shapes(block) for pin, block in pins.items()}, pins


def antenna(block):
    return sorted(line.strip() for line in block.splitlines() if line.strip().startswith("ANTENNA"))


def block_places(path, master):
    places = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match and match.group(2) == master:
                places[match.group(1)] = f"{match.group(4)} {match.group(5)} {match.group(6)}"
            if line.startswith("END COMPONENTS"):
                break
    if not places:
        raise ValueError(f"{path}: no instance of {master}")
    return places


def cell_hash(layout, cell, known):
    # A cell's shapes by layer and its instances by the hash of their cell
    # and their placement, so that a cell renamed by a merge still matches.
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            digest.update(f"{info.layer}/{info.datatype}\n".encode() + "\n".join(shapes).encode())
    children = []
    for instance in cell.each_inst():
        placement = str(instance.cplx_trans)
        if instance.is_regular_array():
            placement += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
        children.append(cell_hash(layout, layout.cell(instance.cell_index), known) + " " + placement)
    digest.update("\n".join(sorted(children)).encode())
    known[cell.cell_index()] = digest.hexdigest()
    return known[cell.cell_index()]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def keep(arguments):
    # A later release of a level against the released one: the same
    # boundary in its abstract, the same blocks in the same places, and the
    # blocks' own views unchanged.
    lines = []
    misses = []

    # BOUNDARY
    try:
        shape, pins, blocks = outline(arguments.lef)
        reference_shape, reference_pins, reference_blocks = outline(arguments.reference_lef)
    except (OSError, ValueError) as error:
        misses.append(str(error))
        shape, pins, blocks, reference_shape, reference_pins, reference_blocks = {}, {}, {}, {}, {}, {}
    reference = Path(arguments.reference_lef).name
    for item, value in reference_shape.items():
        if shape.get(item) != value:
            misses.append(f"{item} {shape.get(item)}, {reference} has {value}")
    if reference_shape and not reference_shape["overlap polygon"]:
        misses.append(f"{reference} has no outline polygon")
    for pin in sorted(set(reference_pins) - set(pins)):
        misses.append(f"pin {pin} of {reference} is missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        misses.append(f"pin {pin} is not in {reference}")
    kept = 0
    shapes = 0
    for pin in sorted(set(pins) & set(reference_pins)):
        (kind, found), (reference_kind, reference_found) = pins[pin], reference_pins[pin]
        if kind != reference_kind:
            misses.append(f"pin {pin} is {' '.join(map(str, kind))}, in {reference} {' '.join(map(str, reference_kind))}")
        elif not found:
            misses.append(f"pin {pin} has no shape")
        elif found != reference_found:
            moved = [f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, _, box in sorted(set(found) - set(reference_found))]
            lost = [f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, _, box in sorted(set(reference_found) - set(found))]
            misses.append(f"pin {pin} has {', '.join(moved) or 'no other shape'} where {reference} has {', '.join(lost) or 'no other shape'}")
        else:
            kept += 1
            shapes += len(found)
    if shape:
        lines.append(f"{shape['macro']}: {shape['size']}, outline {shape['overlap polygon']}")
    lines.append(f"{kept} of {len(reference_pins)} pins of {reference} kept with {shapes} shapes on their layers")
    changed = sorted(pin for pin in set(blocks) & set(reference_blocks) if antenna(blocks[pin]) != antenna(reference_blocks[pin]))
    if changed:
        lines.append(f"antenna figures changed, not compared, at {len(changed)} pins: {' '.join(changed[:12])}"
                     + (" ..." if len(changed) > 12 else ""))

    # BLOCK PLACES
    if arguments.block and arguments.def_path:
        try:
            places = block_places(arguments.def_path, arguments.block)
            reference_places = block_places(arguments.reference_def, arguments.block)
        except (OSError, ValueError) as error:
            misses.append(str(error))
            places, reference_places = {}, {}
        for instance in sorted(set(places) | set(reference_places)):
            if places.get(instance) != reference_places.get(instance):
                misses.append(f"{arguments.block} {instance} at {places.get(instance)}, "
                              f"in {Path(arguments.reference_def).name} at {reference_places.get(instance)}")
        if places and places == reference_places:
            lines.append(f"{len(places)} instances of {arguments.block} in the same places")

    # BLOCK LAYOUT
    if arguments.block and arguments.gds:
        # Only this part reads GDS, so the other commands run without
        # KLayout's Python.
        import klayout.db as db
        try:
            layout = db.Layout()
            layout.read(arguments.gds)
            block_layout = db.Layout()
            block_layout.read(arguments.block_gds)
        except RuntimeError as error:
            misses.append(str(error))
        else:
            cell = layout.cell(arguments.block)
            tops = block_layout.top_cells()
            if cell is None:
                misses.append(f"{Path(arguments.gds).name} has no cell {arguments.block}")
            elif len(tops) != 1 or tops[0].name != arguments.block:
                misses.append(f"{Path(arguments.block_gds).name} has top cells {' '.join(top.name for top in tops)}, not {arguments.block}")
            elif cell_hash(layout, cell, {}) != cell_hash(block_layout, tops[0], {}):
                misses.append(f"{arguments.block} in {Path(arguments.gds).name} is not the layout of {Path(arguments.block_gds).name}")
            else:
                lines.append(f"{arguments.block} in {Path(arguments.gds).name} is the layout of {Path(arguments.block_gds).name}")

    # BLOCK VIEWS
    for view, source in arguments.same:
        try:
            view_hash, source_hash = file_hash(view), file_hash(source)
        except OSError as error:
            misses.append(str(error))
            continue
        if view_hash != source_hash:
            misses.append(f"{view} differs from {source}")
        else:
            lines.append(f"{view_hash[:16]} {view}, same as {source}")
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"{arguments.name}: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--name", required=True)
    command.add_argument("--case", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "MODEL", "LAYOUT"))
    command.add_argument("--tolerance", type=float, required=True, help="ns the model may be optimistic at zero slack")
    command.add_argument("--slack-share", type=float, default=0.02, help="share of the layout slack added to the tolerance")
    command.add_argument("--pessimism", type=float, default=0.1, help="ns the model may be pessimistic")
    command.add_argument("--bounded", nargs="*", default=[])
    command.add_argument("--report", required=True)
    command = commands.add_parser("arcs")
    command.add_argument("--name", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--clocks", nargs="+", required=True)
    command.add_argument("--none", nargs="*", default=[], help="ports without arcs")
    command.add_argument("--setup-only", nargs="*", default=[], help="ports bounded without a hold check")
    command.add_argument("--report", required=True)
    command = commands.add_parser("keep")
    command.add_argument("--name", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--reference-lef", required=True)
    command.add_argument("--block", help="master of the blocks that must stay as they are")
    command.add_argument("--def", dest="def_path")
    command.add_argument("--reference-def")
    command.add_argument("--gds")
    command.add_argument("--block-gds", help="the block's own GDS")
    command.add_argument("--same", nargs=2, action="append", default=[], metavar=("VIEW", "SOURCE"))
    command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "keep" and arguments.block and not (arguments.def_path and arguments.reference_def
                                                                and arguments.gds and arguments.block_gds):
        parser.error("--block needs --def, --reference-def, --gds and --block-gds")
    return {"wrapper": wrapper, "judge": judge, "arcs": arcs, "keep": keep}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
