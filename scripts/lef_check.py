import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lef_outline import die_polygon, rectangles  # noqa: E402


def netlist_ports(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", match.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    # A port bit that no cell or assignment names is open.
    used = set(re.findall(r"\.\w+\s*\(\s*\\?([^\s()]+)\s*\)", text))
    for pair in re.findall(r"^\s*assign\s+\\?(\S+)\s*=\s*\\?([^\s;]+)", text, re.M):
        used.update(pair)
    return ports, used


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {name: block for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    return macro.group(1), size, pins, obstruction.group(1) if obstruction else ""


def inside(box, bands):
    left, bottom, right, top = box
    covered = 0.0
    for a, b, c, d in bands:
        width = min(right, c) - max(left, a)
        height = min(top, d) - max(bottom, b)
        if width > 0 and height > 0:
            covered += width * height
    return covered >= (right - left) * (top - bottom) - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    misses = []
    lines = []
    try:
        ports, used = netlist_ports(arguments.netlist, arguments.top)
        name, size, pins, obstruction = read_lef(arguments.lef)
        polygon = die_polygon(arguments.def_path)
    except (OSError, ValueError) as error:
        ports, used, name, size, pins, obstruction, polygon = {}, set(), "", None, {}, "", []
        misses.append(str(error))
    except SystemExit as error:
        ports, used, name, size, pins, obstruction, polygon = {}, set(), "", None, {}, "", []
        misses.append(str(error))

    # OUTLINE
    if polygon:
        if len(polygon) == 2:
            (x0, y0), (x1, y1) = polygon
            polygon = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        bands = rectangles(polygon)
        width = max(x for x, _ in polygon) - min(x for x, _ in polygon)
        height = max(y for _, y in polygon) - min(y for _, y in polygon)
        if name != arguments.top:
            misses.append(f"macro {name}, not {arguments.top}")
        if not size or abs(float(size.group(1)) - width) > 0.005 or abs(float(size.group(2)) - height) > 0.005:
            misses.append(f"size {size.group(0) if size else 'missing'} against the die's {width:g} by {height:g}")
        lines.append(f"{name}: {width:g} x {height:g} um, outline of {len(polygon)} corners")
        overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]*);", obstruction)
        outline = " ".join(f"{x:g} {y:g}" for x, y in polygon)
        if not overlap or " ".join(overlap.group(1).split()) != outline:
            misses.append("no OVERLAP polygon of the die outline")
        boxes = [tuple(float(v) for v in box) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", obstruction)]
        if not boxes:
            misses.append("no obstructions")
        outside = [box for box in boxes if not inside(box, bands)]
        for box in outside[:5]:
            misses.append(f"obstruction {box} leaves the outline")
        lines.append(f"{len(boxes)} obstruction rectangles, {len(outside)} outside the outline")
    else:
        bands = []

    # PINS
    supplies = [pin for pin, block in pins.items() if re.search(r"USE (POWER|GROUND)", block)]
    for use in ("POWER", "GROUND"):
        if not any(f"USE {use}" in pins[pin] for pin in supplies):
            misses.append(f"no {use.lower()} pin")
    signals = {pin: block for pin, block in pins.items() if pin not in supplies}
    for pin in sorted(set(ports) - set(signals)):
        misses.append(f"port {pin} has no pin")
    for pin in sorted(set(signals) - set(ports)):
        misses.append(f"pin {pin} is no port of the netlist")
    antenna = 0
    open_ports = []
    for pin, block in sorted(signals.items()):
        direction = re.search(r"DIRECTION (\w+)", block)
        if pin in ports and (not direction or direction.group(1).lower() != ports[pin]):
            misses.append(f"pin {pin} is {direction.group(1) if direction else 'without direction'}, the netlist's port is {ports[pin]}")
        shapes = [tuple(float(v) for v in box) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)]
        if not shapes:
            misses.append(f"pin {pin} has no shape")
        elif bands and not all(inside(box, bands) for box in shapes):
            misses.append(f"pin {pin} has a shape outside the outline")
        if pin not in used:
            open_ports.append(pin)
            continue
        needed = ["ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA" if ports.get(pin) == "input" else "ANTENNADIFFAREA"]
        missing = [word for word in needed if word not in block]
        if missing:
            misses.append(f"pin {pin} has no {' or '.join(missing)}")
        else:
            antenna += 1
    lines.append(f"{len(signals)} signal pins, {len(supplies)} supply pins, {antenna} with antenna figures")
    if open_ports:
        lines.append(f"open in the netlist, so without antenna figures: {' '.join(open_ports)}")
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"{Path(arguments.lef).name}: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
