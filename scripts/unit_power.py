#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import power_table
from power_table import PowerTableError, fail, list_table

PARTS = [
    ("register_clock", "Register clock pins"),
    ("register_data", "Registers' data"),
    ("clock_gates", "Clock gates"),
    ("repair", "Repair buffers"),
    ("hold", "Hold cells"),
    ("combinational", "Combinational"),
    ("leakage", "Leakage"),
]
BUFFERS = ("repair", "hold")


def read_places(path):
    places = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line) if inside else None
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    if not places:
        fail(f"{path}: no placed components")
    return places


def register_bit(instance):
    return re.sub(r"\$.*", "", instance)


class Unit:
    """One unit of a sign-off run, broken down by part and by the register that its buffers carry."""

    def __init__(self, label, run, slice_run, clocks, unit):
        self.label = label
        result = power_table.analyse(run, clocks, slice_run)
        cells = power_table.read_liberty(power_table.liberty_paths(Path(run) / "power" / "power.tcl"))
        netlist = power_table.Netlist(Path(run) / "layout" / "final.v", cells)
        places = read_places(Path(run) / "layout" / "final.def")
        group = result["group"]
        rows = [row for row in result["rows"] if result["unit_of"].get(row[0]) == unit]
        if not rows:
            fail(f"{run}: no cell of unit {unit}")
        self.power_mw = result["units"][unit]
        self.cells = len(rows)

        # PARTS
        self.parts = collections.defaultdict(float)
        self.clock_edges = 0.0
        for instance, master, internal, switching, leakage in rows:
            kind = group[instance]
            self.parts["leakage"] += leakage
            if kind == "register":
                density = result["activity"][f"{instance}.CLK"][0]
                clock = min(internal, result["energy"][master] * density)
                self.parts["register_clock"] += clock
                self.parts["register_data"] += internal - clock + switching
                self.clock_edges += density * result["workload_s"] / 2
            elif kind in dict(PARTS):
                self.parts[kind] += internal + switching
            else:
                fail(f"{run}: {instance} of {unit} is in group {kind}, which has no part here")
        if abs(sum(self.parts.values()) - self.power_mw) > 1e-6:
            fail(f"{run}: the parts of {unit} add up to {sum(self.parts.values()):.4f} mW against {self.power_mw:.4f} mW")

        # BUFFER TREES
        # Each repair buffer and hold cell of the unit goes with the register
        # or slice pin that drives the first cell of its chain.
        driver_of = {}
        for instance, *_ in rows:
            if group[instance] not in BUFFERS:
                continue
            cell = instance
            seen = set()
            while group.get(cell) in BUFFERS and cell not in seen:
                seen.add(cell)
                inputs = [net for pin, net, direction in netlist.pins[cell] if direction != "output"]
                if len(inputs) != 1:
                    fail(f"{run}: buffer {cell} has {len(inputs)} inputs")
                driver = netlist.driver.get(inputs[0])
                if driver is None:
                    cell = f"port {inputs[0]}"
                    break
                if netlist.cell_of[driver] == "rcf_slice":
                    pins = [pin for pin, net, direction in netlist.pins[driver] if net == inputs[0]]
                    cell = f"{driver}/{pins[0]}"
                    break
                cell = driver
            driver_of[instance] = cell
        self.trees = collections.defaultdict(lambda: [0, 0.0])
        self.toggles = {}
        for instance, master, internal, switching, leakage in rows:
            if instance in driver_of:
                root = driver_of[instance]
                tree = self.trees[register_bit(root)]
                tree[0] += 1
                tree[1] += internal + switching
                if f"{root}.Q" in result["activity"]:
                    self.toggles[register_bit(root)] = result["activity"][f"{root}.Q"][0]
        self.places = {register_bit(name): place for name, place in places.items()}


def source_name(bit, splits):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in splits:
        width = splits[match.group(1)]
        low = int(match.group(2)) // width * width
        return f"{match.group(1)}[{low + width - 1}:{low}]"
    return re.sub(r"\[\d+\]", "", bit)


def render(unit, before, after, largest, splits):
    out = []
    rows = []
    for key, label in PARTS:
        rows.append([label, f"{before.parts[key]:.3f}", f"{after.parts[key]:.3f}",
                     f"{after.parts[key] - before.parts[key]:+.3f}"])
    rows.append(["Total", f"{before.power_mw:.3f}", f"{after.power_mw:.3f}", f"{after.power_mw - before.power_mw:+.3f}"])
    rows.append(["Cells", f"{before.cells:,}", f"{after.cells:,}", f"{after.cells - before.cells:+,}"])
    rows.append(["Register clock edges over the workload (millions)", f"{before.clock_edges / 1e6:.2f}",
                 f"{after.clock_edges / 1e6:.2f}", f"{(after.clock_edges - before.clock_edges) / 1e6:+.2f}"])
    out += [list_table(f"{unit} by part (mW, typical corner, sustained workload)",
                       ["Part", before.label, after.label, "Change"], rows)]

    # Buffer trees by the register that drives them, a bus at a time.
    sources = collections.defaultdict(lambda: {before.label: [0, 0.0], after.label: [0, 0.0]})
    toggles = collections.defaultdict(lambda: {before.label: [], after.label: []})
    for side in (before, after):
        for bit, (count, power) in side.trees.items():
            entry = sources[source_name(bit, splits)][side.label]
            entry[0] += count
            entry[1] += power
            if bit in side.toggles:
                toggles[source_name(bit, splits)][side.label].append(side.toggles[bit])

    def mean_toggles(source, label):
        values = toggles[source][label]
        return f"{sum(values) / len(values) / 1e6:.1f}" if values else ""
    rows = []
    shown = [name for name in sources if max(sources[name][after.label][1], sources[name][before.label][1]) >= 0.001]
    for source in sorted(shown, key=lambda name: -max(sources[name][after.label][1], sources[name][before.label][1])):
        entry = sources[source]
        rows.append([f"``{source}``", f"{entry[before.label][0]}", f"{entry[before.label][1]:.3f}",
                     mean_toggles(source, before.label), f"{entry[after.label][0]}", f"{entry[after.label][1]:.3f}",
                     mean_toggles(source, after.label)])
    rest = [sources[name] for name in sources if name not in shown]
    rows.append([f"{len(rest)} other drivers", f"{sum(entry[before.label][0] for entry in rest)}",
                 f"{sum(entry[before.label][1] for entry in rest):.3f}", "",
                 f"{sum(entry[after.label][0] for entry in rest)}", f"{sum(entry[after.label][1] for entry in rest):.3f}", ""])
    out += [list_table(f"Repair buffers and hold cells of {unit} by the register or pin that drives them",
                       ["Driven by", f"{before.label} cells", f"{before.label} (mW)",
                        f"{before.label} driver toggles (millions a second)", f"{after.label} cells",
                        f"{after.label} (mW)", f"{after.label} driver toggles (millions a second)"], rows)]

    # The largest single trees and where their registers stand.
    bits = set(before.trees) | set(after.trees)
    rows = []
    for bit in sorted(bits, key=lambda name: -(after.trees.get(name, [0, 0.0])[1] - before.trees.get(name, [0, 0.0])[1]))[:largest]:
        cells = []
        for side in (before, after):
            count, power = side.trees.get(bit, [0, 0.0])
            place = side.places.get(bit)
            cells += [f"{count}", f"{power:.4f}", f"{place[0]:.1f}, {place[1]:.1f}" if place else "port or pin"]
        rows.append([f"``{bit}``"] + cells)
    out += [list_table(f"Buffer trees of {unit} that rose most, with the place of their register (um)",
                       ["Driven by", f"{before.label} cells", f"{before.label} (mW)", f"{before.label} place",
                        f"{after.label} cells", f"{after.label} (mW)", f"{after.label} place"], rows)]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="One unit's power in two sign-off runs, by part and buffer tree")
    parser.add_argument("--unit", required=True, help="unit instance, such as u_record_arbiter")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "RUN", "SLICE_RUN"),
                        help="a release's label, its top's sign-off run and its slice's, twice, the earlier first")
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each")
    parser.add_argument("--largest", type=int, default=8, help="rows of the tree tables")
    parser.add_argument("--split", nargs=2, action="append", default=[], metavar=("BUS", "WIDTH"),
                        help="count a driving bus in groups of WIDTH bits")
    args = parser.parse_args()
    try:
        if len(args.run) != 2:
            fail(f"two runs are compared, {len(args.run)} given")
        before, after = (Unit(label, run, slice_run, args.clock, args.unit) for label, run, slice_run in args.run)
        splits = {bus: int(width) for bus, width in args.split}
        print(render(args.unit, before, after, args.largest, splits))
    except (PowerTableError, OSError, KeyError, ValueError) as error:
        print(f"unit_power: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
