#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"route_map: {message}")


def read_guides(path):
    nets = 0
    boxes = []
    with open(path) as file:
        state = "name"
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if state == "name":
                if len(words) != 1:
                    fail(f"{path}:{number}: expected a net name")
                state = "open"
            elif state == "open":
                if words != ["("]:
                    fail(f"{path}:{number}: expected '('")
                state = "box"
            elif words == [")"]:
                nets += 1
                state = "name"
            else:
                if len(words) != 5:
                    fail(f"{path}:{number}: unparsed guide line")
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                boxes.append((x0, y0, x1, y1, words[4]))
    if state != "name":
        fail(f"{path}: ends inside a net")
    if not boxes:
        fail(f"{path}: no guides")
    return nets, boxes


def read_directions(lef):
    directions = {}
    layer = None
    with open(lef) as file:
        for line in file:
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", line)
            if match and layer:
                directions[layer] = match.group(1)
            if re.match(r"\s*END\s+", line):
                layer = None
    return directions


def colour(ratio):
    # Blue below half, through green and yellow, to red at full and above.
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 90, 200)), (0.75, (40, 180, 80)),
             (0.9, (230, 210, 40)), (1.0, (230, 60, 30)), (1.2, (255, 255, 255))]
    if ratio <= 0:
        return (0, 0, 0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("png")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layer directions")
    parser.add_argument("--pitch", nargs=2, action="append", metavar=("LAYER", "UM"), required=True)
    parser.add_argument("--adjust", nargs=2, action="append", metavar=("LAYER", "SHARE"), default=[])
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lef)
    pitch = {layer: float(um) for layer, um in options.pitch}
    adjust = {layer: float(share) for layer, share in options.adjust}
    for layer in pitch:
        if layer not in directions:
            fail(f"no direction for {layer} in {options.lef}")
    nets, boxes = read_guides(options.guides)

    # GCELL GRID
    # The smallest guide is one gcell square.
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    if gcell <= 0:
        fail("a guide has no area")
    x_origin = min(box[0] for box in boxes)
    y_origin = min(box[1] for box in boxes)
    area = [int(value * options.dbu) for value in options.area]
    first_column = (area[0] - x_origin) // gcell
    first_row = (area[1] - y_origin) // gcell
    columns = (area[2] - area[0]) // gcell
    rows = (area[3] - area[1]) // gcell
    if columns <= 0 or rows <= 0:
        fail("the area holds no gcell")

    # DEMAND
    # A guide that spans gcells is a wire, which takes one track in each of
    # them. A one-gcell guide is a pin or via access and takes none here,
    # since the router's stacks of them would count every pin three times.
    demand = {layer: [0] * (columns * rows) for layer in pitch}
    counted = 0
    for x0, y0, x1, y1, layer in boxes:
        if layer not in pitch or (x1 - x0 == gcell and y1 - y0 == gcell):
            continue
        counted += 1
        for column in range(max((x0 - x_origin) // gcell, first_column), min((x1 - x_origin) // gcell, first_column + columns)):
            for row in range(max((y0 - y_origin) // gcell, first_row), min((y1 - y_origin) // gcell, first_row + rows)):
                demand[layer][(row - first_row) * columns + column - first_column] += 1
    if counted == 0:
        fail("no guide on the layers given")

    # CAPACITY AND RATIO
    size_um = gcell / options.dbu
    capacity = {layer: int(size_um / pitch[layer]) * (1.0 - adjust.get(layer, 0.0)) for layer in pitch}
    ratio = [0.0] * (columns * rows)
    worst = [""] * (columns * rows)
    for layer in pitch:
        for index, used in enumerate(demand[layer]):
            value = used / capacity[layer]
            if value > ratio[index]:
                ratio[index] = value
                worst[index] = layer

    scale = options.scale
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            rgb = colour(ratio[row * columns + column])
            for dy in range(scale):
                line = (height - 1 - (row * scale + dy)) * width
                for dx in range(scale):
                    at = (line + column * scale + dx) * 3
                    pixels[at:at + 3] = bytes(rgb)
    write_png(options.png, pixels, width, height)

    with open(options.report, "w") as file:
        file.write(f"guides {options.guides}: {nets} nets, {len(boxes)} guides, gcell {size_um:g} um\n")
        file.write(f"area {options.area[0]:g} {options.area[1]:g} {options.area[2]:g} {options.area[3]:g} um: {columns} x {rows} gcells\n")
        for layer in pitch:
            file.write(f"capacity {layer} {capacity[layer]:.1f} tracks a gcell\n")
        for low, high in ((0.9, 1.0), (1.0, None)):
            count = sum(1 for value in ratio if value >= low and (high is None or value < high))
            label = f"{low:.0%} to {high:.0%}" if high else f"{low:.0%} and over"
            file.write(f"gcells at {label} of capacity: {count}\n")
        for layer in pitch:
            count = sum(1 for index, value in enumerate(ratio) if value >= 1.0 and worst[index] == layer)
            file.write(f"gcells full on {layer}: {count}\n")


if __name__ == "__main__":
    main()
