#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("clock_buffers", "Clock tree buffers and inverters"),
    ("clock_gates", "Clock gates"),
    ("clock_muxes", "Clock muxes"),
    ("register_clock", "Register clock pins"),
    ("register_data", "Registers' data"),
    ("combinational", "Combinational"),
    ("sram", "SRAMs"),
    ("hold", "Hold cells"),
    ("repair", "Repair buffers"),
    ("spare", "Spare cells"),
    ("leakage", "Leakage"),
]

REPAIR_PREFIXES = ("rebuffer", "load_slew", "fanout", "max_cap", "input", "output", "split", "remap",
                   "scan_out_buffer")
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
# Spare cells have their inputs tied, a spare flip-flop its clock too, so
# they draw leakage only and belong to no unit or clock domain.
SPARE_CELLS = re.compile(r"spare_\d+_\d+_")
QUIET_DENSITY = 0.0
HOLDING_PER_CYCLE = 0.02


class PowerTableError(Exception):
    pass


def fail(message):
    raise PowerTableError(message)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "clocks": set(), "kind": "logic"})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                cell["pins"][pin] = match.group(1)
            elif re.match(r"\s*clock\s*:\s*true", line) and pin:
                cell["clocks"].add(pin)
            elif re.match(r"\s*(ff|latch)\s*\(", line):
                cell["kind"] = "register"
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cell["kind"] = "gate"
    if not cells:
        fail("no cells in the Liberty files")

    # The SRAM model marks no clock pin.
    for cell in cells.values():
        if not cell["clocks"]:
            cell["clocks"] = {pin for pin, direction in cell["pins"].items() if direction == "input" and pin.endswith("CLK")}
    return cells


def liberty_paths(power_tcl):
    match = re.search(r"set ::so::libs \[list (.*)\]", power_tcl.read_text())
    if not match:
        fail(f"{power_tcl}: no Liberty list")
    return re.findall(r"\"([^\"]+)\"", match.group(1))


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.cell_of = {}
        self.pins = collections.defaultdict(list)   # instance: (pin, net, direction)
        self.sinks = collections.defaultdict(list)  # net: (instance, pin)
        self.driver = {}
        self.ports = {}
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(.*)", statement, re.S)
            if match:
                if match.group(1) != "wire":
                    for name in match.group(3).split(","):
                        self.ports[name.strip().lstrip("\\")] = match.group(1)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\Z", statement, re.S)
            if not match:
                fail(f"{path}: can't read the statement '{statement[:80]}'")
            master, instance, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master not in cells:
                fail(f"{path}: cell {master} of {instance} is in no Liberty file")
            self.cell_of[instance] = master
            for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                direction = cells[master]["pins"].get(pin, "input")
                for net in nets.strip().strip("{}").split(","):
                    net = net.strip().lstrip("\\").strip()
                    if not net or "'" in net:
                        continue
                    self.pins[instance].append((pin, net, direction))
                    if direction == "output":
                        self.driver[net] = instance
                    else:
                        self.sinks[net].append((instance, pin))


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r"set \"::so::activity\((.*)\)\" \{(\S+) (\S+)\}")
    for line in Path(path).read_text().splitlines():
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: can't read '{line[:80]}'")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


# POWER TABLE
def read_instances(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields where 6 are expected")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: can't read a power figure")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
            fail(f"{path}:{number}: total is not the sum of its parts")
        rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def clock_network(netlist, cells, clock_ports):
    """Trace each clock from its port through buffers, inverters, gates and muxes."""
    domain = {}
    tree = {}
    # The test clock is traced last, so a clock mux counts in its functional domain.
    for port in sorted(clock_ports, key=lambda name: name == "tclk"):
        queue = [port]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.sinks.get(net, []):
                master = netlist.cell_of[instance]
                cell = cells[master]
                outputs = [net_out for pin_out, net_out, direction in netlist.pins[instance] if direction == "output"]
                if cell["kind"] in ("register",) or pin in cell["clocks"] and cell["kind"] != "gate":
                    if pin in cell["clocks"]:
                        domain.setdefault(instance, port)
                    continue
                if cell["kind"] == "gate" and pin in cell["clocks"]:
                    kind = "clock_gates"
                elif re.search(r"_mux2_", master) and pin in ("A0", "A1"):
                    kind = "clock_muxes"
                elif re.search(r"_(buf|inv|dlygate)", master):
                    kind = "clock_buffers"
                else:
                    continue
                tree.setdefault(instance, kind)
                domain.setdefault(instance, port)
                queue.extend(outputs)
    return tree, domain


def propagate(netlist, labels, free, passive=()):
    """Give each free cell the most common label of the cells that it drives, else of its drivers."""
    labels = dict(labels)
    queue = collections.deque(labels)
    while queue:
        instance = queue.popleft()
        for pin, net, direction in netlist.pins.get(instance, []):
            if direction == "output":
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver in labels or driver not in free:
                continue
            votes = collections.Counter()
            for pin_out, net_out, direction_out in netlist.pins[driver]:
                if direction_out == "output":
                    votes.update(labels[sink] for sink, _ in netlist.sinks.get(net_out, [])
                                 if sink in labels and labels[sink] not in passive)
            if votes:
                labels[driver] = votes.most_common(1)[0][0]
                queue.append(driver)
            queue.append(driver)
    queue = collections.deque(instance for instance in labels if labels[instance] not in passive)
    while queue:
        instance = queue.popleft()
        for pin, net, direction in netlist.pins.get(instance, []):
            if direction != "output":
                continue
            for sink, _ in netlist.sinks.get(net, []):
                if sink in free and sink not in labels:
                    labels[sink] = labels[instance]
                    queue.append(sink)

    # Diodes at the ports go with the other cells on their nets.
    for instance in free - set(labels):
        if any(direction == "output" for pin, net, direction in netlist.pins[instance]):
            continue
        votes = collections.Counter(labels[sink] for pin, net, direction in netlist.pins[instance]
                                    for sink, _ in netlist.sinks.get(net, [])
                                    if sink in labels and labels[sink] not in passive)
        if votes:
            labels[instance] = votes.most_common(1)[0][0]
    return labels


def register_name(instance):
    name = re.sub(r"\$.*", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def unit_of(instance, own):
    if instance.startswith("u_"):
        return instance.split(".")[0]
    return own


def rounded(values, total):
    """Round to 0.01 so that the rounded rows add up to the rounded total."""
    cents = {key: value * 100 for key, value in values.items()}
    floors = {key: int(value // 1) for key, value in cents.items()}
    short = round(total * 100) - sum(floors.values())
    for key in sorted(cents, key=lambda key: cents[key] - floors[key], reverse=True)[:max(short, 0)]:
        floors[key] += 1
    return {key: value / 100 for key, value in floors.items()}


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def figure_table(title, header, names, values, total, counts=None):
    shown = rounded(values, total)
    rows = []
    for key, name in names:
        row = [name]
        if counts is not None:
            row.append(f"{counts.get(key, 0):,}")
        row += [f"{shown[key]:.2f}", f"{100 * values[key] / total:.1f}"]
        rows.append(row)
    rows.append(["Total"] + ([f"{sum(counts.values()):,}"] if counts is not None else []) + [f"{total:.2f}", "100.0"])
    shown_sum = sum(shown.values())
    return list_table(title, header, rows), shown_sum


# MAIN
def analyse(run, clock_ports, slice_run=None, instances=None):
    run = Path(run)
    rows = read_instances(instances or run / "power" / "instances.tsv")
    report = json.loads((run / "report.json").read_text())
    power_mw = report["figures"]["power_mw"]
    cells = read_liberty(liberty_paths(run / "power" / "power.tcl"))
    activity = read_activity(run / "activity" / "activity.tcl")
    netlist = Netlist(run / "layout" / "final.v", cells)
    name = report["name"]
    top = report["top"]
    cycle_hz = 1e9 / float(report["figures"]["period_ns"])

    for port in clock_ports:
        if port not in netlist.ports:
            fail(f"{name}: clock port {port} is not in the netlist")
    tree, domain = clock_network(netlist, cells, clock_ports)

    # GROUPS
    group = {}
    slices = []
    for instance, master, internal, switching, leakage in rows:
        kind = cells.get(master, {}).get("kind")
        if master not in cells:
            fail(f"{name}: cell {master} of {instance} is in no Liberty file")
        if instance not in netlist.cell_of and not PHYSICAL_CELLS.match(master):
            fail(f"{name}: {instance} is not in the netlist")
        if SPARE_CELLS.match(instance):
            group[instance] = "spare"
        elif master.startswith("RM_"):
            group[instance] = "sram"
        elif master == "rcf_slice":
            group[instance] = "slices"
            slices.append(instance)
        elif kind == "register":
            group[instance] = "register"
        elif instance in tree:
            group[instance] = tree[instance]
        elif kind == "gate" or re.match(r"u_\w*_mux\.", instance):
            fail(f"{name}: {instance} is a clock gate or mux off the traced clock tree")
        elif instance.startswith("hold") or "dlygate" in master:
            group[instance] = "hold"
        elif instance.startswith(REPAIR_PREFIXES):
            group[instance] = "repair"
        else:
            group[instance] = "combinational"
    for instance in tree:
        if instance not in group:
            fail(f"{name}: clock tree cell {instance} has no power figure")

    # CLOCK PIN ENERGY
    registers = [row for row in rows if group[row[0]] == "register"]
    per_toggle = collections.defaultdict(list)
    clock_density = {}
    for instance, master, internal, switching, leakage in registers:
        clocks = [pin for pin, net, direction in netlist.pins[instance] if pin in cells[master]["clocks"]]
        if len(clocks) != 1:
            fail(f"{name}: register {instance} has {len(clocks)} clock pins")
        density = activity.get(f"{instance}.{clocks[0]}", (None,))[0]
        if density is None:
            fail(f"{name}: no activity on {instance}.{clocks[0]}")
        clock_density[instance] = density
        data = [activity.get(f"{instance}.{pin}", (None,))[0] for pin in ("D", "Q")]
        if None in data:
            fail(f"{name}: no activity on the data pins of {instance}")
        if density > 0 and max(data) <= QUIET_DENSITY:
            per_toggle[master].append(internal / density)
    energy = {}
    for master in {row[1] for row in registers}:
        if not per_toggle[master]:
            fail(f"{name}: no {master} register holds on the workload, so its clock pin power is unknown")
        energy[master] = sum(per_toggle[master]) / len(per_toggle[master])

    values = collections.defaultdict(float)
    counts = collections.Counter()
    total_of = {}
    clock_part = {}
    for instance, master, internal, switching, leakage in rows:
        kind = group[instance]
        counts[kind if kind != "register" else "register_clock"] += 1
        values["leakage"] += leakage
        total_of[instance] = internal + switching + leakage
        if kind == "register":
            clock_part[instance] = min(internal, energy[master] * clock_density[instance])
            values["register_clock"] += clock_part[instance]
            values["register_data"] += internal - clock_part[instance] + switching
        elif kind != "slices":
            values[kind] += internal + switching
    counts["register_data"] = counts["register_clock"]
    counts["leakage"] = len(rows)
    group_names = list(GROUPS)
    slice_result = None
    if slices:
        if slice_run is None:
            fail(f"{name}: the slices' run is needed")
        slice_result = analyse(slice_run, ["cclk", "rclk"])
        values["slices"] = len(slices) * slice_result["power_mw"]
        counts["slices"] = len(slices)
        group_names.append(("slices", f"Slices ({len(slices)} x {slice_result['power_mw']:.2f} mW, own run)"))
    # A slice has no clock mux.
    if counts["clock_muxes"] == 0:
        group_names.remove(("clock_muxes", "Clock muxes"))
    # Releases before 2.1 have no spare cells.
    if counts["spare"] == 0:
        group_names.remove(("spare", "Spare cells"))
    for key, label in group_names:
        if counts[key] == 0:
            fail(f"{name}: group '{label}' is empty")
    total = sum(values[key] for key, _ in group_names)
    if abs(total - power_mw) > 0.01:
        fail(f"{name}: the groups add up to {total:.4f} mW, the sign-off's power_mw is {power_mw:.4f} mW")

    # UNITS AND DOMAINS
    own = f"{top} (own registers)"
    fixed_units = {}
    fixed_domains = {}
    free = set()
    for instance, master, *_ in rows:
        kind = group[instance]
        if kind in ("clock_buffers", "clock_muxes"):
            fixed_units[instance] = "Clock tree"
        elif kind == "slices":
            fixed_units[instance] = fixed_domains[instance] = "Slices"
        elif kind == "spare":
            fixed_units[instance] = fixed_domains[instance] = "Spare cells"
        elif instance.startswith("u_") or kind in ("register", "clock_gates"):
            fixed_units[instance] = unit_of(instance, own)
        elif instance in netlist.cell_of:
            free.add(instance)
        if instance in domain:
            fixed_domains[instance] = domain[instance]
        elif kind in ("register", "sram"):
            fail(f"{name}: {instance} is reached by no clock")
        elif instance in netlist.cell_of and kind != "slices":
            free.add(instance)
    # Logic that feeds a slice belongs to the top's unit that drives it.
    units = propagate(netlist, fixed_units, free - set(fixed_units), passive={"Slices", "Clock tree"})
    slice_inputs = {instance: "Port buffers to the slices" if label == "Slices" else label
                    for instance, label in units.items()}
    for instance, label in propagate(netlist, slice_inputs, free - set(units)).items():
        units.setdefault(instance, label)
    domains = propagate(netlist, fixed_domains, free - set(fixed_domains))
    unit_values = collections.defaultdict(float)
    domain_values = collections.defaultdict(float)
    for instance, master, *_ in rows:
        if instance not in netlist.cell_of:
            units[instance] = domains[instance] = "Fill and decap"
        if group[instance] == "slices":
            unit_values["Slices"] += slice_result["power_mw"]
            domain_values["Slices"] += slice_result["power_mw"]
            continue
        unit_values[units.get(instance, "Unassigned")] += total_of[instance]
        domain_values[domains.get(instance, "Unassigned")] += total_of[instance]

    # HOLDING REGISTERS
    holding = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for instance, master, *_ in registers:
        if clock_density[instance] == 0:
            continue
        q_density = activity[f"{instance}.Q"][0]
        entry = holding[register_name(instance)]
        entry[0] += 1
        entry[1] += clock_part[instance]
        entry[2] = max(entry[2], q_density / (clock_density[instance] / 2))
        entry[3] = max(entry[3], q_density)

    return {
        "name": name, "power_mw": power_mw, "values": values, "counts": counts, "groups": group_names,
        "units": unit_values, "unit_of": units, "domains": domain_values, "holding": holding, "energy": energy,
        "per_toggle": per_toggle, "workload_s": report["figures"]["workload_ns"] * 1e-9,
        "cycle_hz": cycle_hz, "activity": activity, "rows": rows, "group": group, "total_of": total_of,
    }


def render(result, holding_limit):
    name, total = result["name"], result["power_mw"]
    out = [name, "~" * len(name), ""]
    table, shown = figure_table(f"Power of {name} by group (mW, typical corner, sustained workload)",
                                ["Group", "Cells", "Power (mW)", "Share (%)"], result["groups"],
                                result["values"], total, result["counts"])
    if abs(shown - total) > 0.01:
        fail(f"{name}: the rounded groups add up to {shown:.2f} mW against {total:.4f} mW")
    out += [table, "Each register's clock pin takes the internal energy per clock edge of registers of its "
            "cell that never toggle D or Q on the workload, and the rest of its power counts as data.", ""]

    for key, heading, label in (("units", "unit", "Unit"), ("domains", "clock domain", "Domain")):
        values = result[key]
        if values.pop("Unassigned", 0) > 0:
            fail(f"{name}: some power by {heading} is unassigned")
        names = [(item, item) for item in sorted(values, key=lambda item: -values[item])]
        table, shown = figure_table(f"Power of {name} by {heading} (mW)", [label, "Power (mW)", "Share (%)"],
                                    names, values, total)
        if abs(shown - total) > 0.01:
            fail(f"{name}: the rounded {heading} rows add up to {shown:.2f} mW against {total:.4f} mW")
        out += [table]
    out += ["Registers, clock gates and SRAMs count in their unit by name and in the domain of their "
            "clock. Unnamed logic, hold cells and repair buffers count with the cells that they drive, and "
            "those that drive only ports with the cells that drive them. Leakage counts with its cell.", ""]

    rows = []
    cycles = result["workload_s"] * result["cycle_hz"]
    holding = result["holding"]
    held = [register for register in holding if holding[register][2] <= holding_limit]
    narrow = [register for register in held if holding[register][0] < 8]
    for register in sorted(set(held) - set(narrow), key=lambda item: -holding[item][1]):
        count, clock_mw, per_cycle, q_density = holding[register]
        rows.append([f"``{register}``", f"{count:,}", f"{clock_mw:.3f}",
                     f"{q_density * result['workload_s']:.0f}", f"{per_cycle:.5f}"])
    if narrow:
        rows.append([f"{len(narrow)} registers of 1 to 7 bits", f"{sum(holding[item][0] for item in narrow):,}",
                     f"{sum(holding[item][1] for item in narrow):.3f}",
                     f"{max(holding[item][3] for item in narrow) * result['workload_s']:.0f}",
                     f"{max(holding[item][2] for item in narrow):.5f}"])
    if rows:
        out += [list_table(f"Registers of {name} that hold on the workload",
                           ["Register", "Bits", "Clock pins (mW)", "Most toggles of a bit", "Toggles a cycle"],
                           rows + [["Total", f"{sum(holding[item][0] for item in held):,}",
                                    f"{sum(holding[item][1] for item in held):.3f}", "", ""]]),
                f"A register holds when no bit toggles more than once in {1 / holding_limit:.0f} clock "
                f"cycles over the {cycles:,.0f} cycles of the workload.", ""]

    srams = [row for row in result["rows"] if result["group"][row[0]] == "sram"]
    if srams:
        rows = []
        for instance, master, internal, switching, leakage in srams:
            for pin in ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"):
                density, duty = result["activity"].get(f"{instance}.{pin}", (None, None))
                if density is None:
                    fail(f"{name}: no activity on {instance}.{pin}")
                rows.append([f"``{instance}``", pin, f"{100 * duty:.2f}", f"{density / 2 * result['workload_s']:.0f}"])
        sram_mw = sum(result["total_of"][row[0]] for row in srams)
        out += [list_table(f"SRAM enables of {name}", ["SRAM", "Pin", "High (% of time)", "Rising edges"], rows),
                f"The SRAMs draw {sram_mw:.3f} mW ({100 * sram_mw / total:.2f}% of the level).", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and clock domain")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--instances", help="power table to read in place of the run's own")
    parser.add_argument("--slice-run", help="the slices' sign-off run, for a level that holds slices")
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each")
    parser.add_argument("--holding", type=float, default=HOLDING_PER_CYCLE,
                        help="most toggles a clock cycle of a holding register's bit")
    args = parser.parse_args()
    try:
        print(render(analyse(args.run, args.clock, args.slice_run, args.instances), args.holding))
    except (PowerTableError, OSError, KeyError, ValueError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
