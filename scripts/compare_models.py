import argparse
import csv
import itertools
import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


# PORT GROUPS
# Every port of a compared cell must fall in one group, so that no arc is
# left out of the summary.
PORT_GROUPS = {
    "beckum_rcf": [
        ("expect", r"exp_(data|valid|ready)"),
        ("pass/fail", r"pf_fail"),
        ("host link", r"host_(req|rsp)_(data|valid|ready)"),
        ("responses", r"rsp[0-3]"),
        ("scan", r"scan_(in|out|en|mode)"),
        ("clocks", r"cclk|c2clk|rclk[01]|hclk|tclk"),
        ("resets", r"core_rst_n|host_rst_n"),
    ],
    "rcf_slice": [
        ("expect", r"exp_(code|first|shift|compare)|pat_active"),
        ("pass/fail", r"pf_fail|fail_rsp"),
        ("register bus", r"reg_\w+"),
        ("responses", r"rsp"),
        ("scan", r"scan_(in|out|en)"),
        ("clocks", r"cclk|rclk"),
        ("resets", r"rst_n|rclk_rst_n"),
    ],
}

# An output's early and late clock-to-output times stand in two timing
# groups that differ only in sdf_cond, so sdf_cond is part of an arc's key.
TABLE_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
PIN_CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance")
PIN_LIMITS = ("max_transition",)
PIN_IGNORED = ("direction", "clock", "bus_type")
PIN_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
CAPACITANCE_UNITS = {"ff": 0.001, "pf": 1.0}
LARGEST = 10
SIGNIFICANT = 0.010


# LIBERTY READER
TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+|/(?![*/]))
''', re.S | re.X)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = []
        self.complex = []
        self.groups = []

    def label(self):
        return f"{self.kind}({', '.join(self.names)})"

    def single(self, name, path):
        values = [(value, line) for key, value, line in self.attributes if key == name]
        if len(values) > 1:
            raise ModelError(f"{path}:{values[1][1]}: {name} given twice in {self.label()}")
        return values[0][0] if values else None


def tokens(text, path):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            what = "comment" if text.startswith("/*", position) else "string" if text[position] == '"' else "character"
            raise ModelError(f"{path}:{line}: unterminated {what} or stray {text[position]!r}")
        kind, value = match.lastgroup, match.group()
        if kind in ("word", "punct"):
            yield kind, value, line
        elif kind == "string":
            yield kind, value[1:-1], line
        line += value.count("\n")
        position = match.end()
    yield "end", "", line


def parse(text, path):
    stream = tokens(text, path)
    current = next(stream)

    def advance():
        nonlocal current
        current = next(stream)

    def punct(*values):
        return current[0] == "punct" and current[1] in values

    def expect(value):
        if not punct(value):
            raise ModelError(f"{path}:{current[2]}: expected '{value}', found '{current[1] or 'end of file'}'")
        advance()

    def body(group):
        while True:
            kind, value, line = current
            if punct("}"):
                advance()
                return
            if kind == "end":
                raise ModelError(f"{path}:{line}: file ends inside {group.label()} opened at line {group.line}")
            if kind != "word":
                raise ModelError(f"{path}:{line}: expected a name in {group.label()}, found '{value}'")
            advance()
            if punct(":"):
                advance()
                words = []
                while not punct(";"):
                    if current[0] == "end" or punct("{", "}", ":"):
                        raise ModelError(f"{path}:{line}: attribute {value} has no ';'")
                    words.append(current[1])
                    advance()
                advance()
                group.attributes.append((value, " ".join(words), line))
            elif punct("("):
                advance()
                arguments = []
                while not punct(")"):
                    if current[0] == "end" or punct("{", "}", ";", ":"):
                        raise ModelError(f"{path}:{line}: {value}( has no ')'")
                    if not punct(","):
                        arguments.append(current[1])
                    advance()
                advance()
                if punct("{"):
                    advance()
                    child = Group(value, arguments, line)
                    body(child)
                    group.groups.append(child)
                elif punct(";"):
                    advance()
                    group.complex.append((value, arguments, line))
                else:
                    raise ModelError(f"{path}:{line}: expected ';' or '{{' after {value}(...)")
            else:
                raise ModelError(f"{path}:{line}: expected ':' or '(' after {value}")

    if current[0] != "word" or current[1] != "library":
        raise ModelError(f"{path}:{current[2]}: no library group")
    advance()
    expect("(")
    names = []
    while not punct(")"):
        if current[0] == "end":
            raise ModelError(f"{path}: file ends in the library's name")
        names.append(current[1])
        advance()
    advance()
    library = Group("library", names, 1)
    expect("{")
    body(library)
    if current[0] != "end":
        raise ModelError(f"{path}:{current[2]}: text after the library group")
    return library


# MODEL
def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise ModelError(f"{path}:{line}: not a list of numbers: {text[:40]}") from None


def unit_scale(variable, time, capacitance, path, line):
    if "transition" in variable:
        return time
    if "capacitance" in variable:
        return capacitance
    raise ModelError(f"{path}:{line}: unknown table variable {variable}")


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def points(self):
        return itertools.product(*[range(len(index)) for index in self.indices])

    def at(self, position):
        flat = 0
        for size, place in zip([len(index) for index in self.indices], position):
            flat = flat * size + place
        return self.values[flat]

    def evaluate(self, point):
        # Multilinear interpolation, extrapolated linearly past the ends of
        # an index, as a timer reads a table.
        def along(dimension, position):
            if dimension == len(self.indices):
                return self.at(position)
            index = self.indices[dimension]
            if len(index) == 1:
                return along(dimension + 1, position + [0])
            low = 0
            while low < len(index) - 2 and point[dimension] > index[low + 1]:
                low += 1
            weight = (point[dimension] - index[low]) / (index[low + 1] - index[low])
            first = along(dimension + 1, position + [low])
            second = along(dimension + 1, position + [low + 1])
            return first + weight * (second - first)
        return along(0, [])


def read_table(group, templates, time, capacitance, path):
    template = group.names[0] if group.names else None
    if template == "scalar":
        variables, indices = [], []
    elif template in templates:
        variables, indices = [list(item) for item in templates[template]]
    else:
        raise ModelError(f"{path}:{group.line}: {group.kind} names no known template ({template})")
    values = None
    for name, arguments, line in group.complex:
        match = re.fullmatch(r"index_([123])", name)
        if match:
            dimension = int(match.group(1)) - 1
            if dimension >= len(variables):
                raise ModelError(f"{path}:{line}: {name} beyond the template's variables")
            indices[dimension] = [value * unit_scale(variables[dimension], time, capacitance, path, line)
                                  for value in numbers(",".join(arguments), path, line)]
        elif name == "values":
            values = [value * time for argument in arguments for value in numbers(argument, path, line)]
        else:
            raise ModelError(f"{path}:{line}: unknown {name} in {group.kind}")
    if group.attributes or group.groups:
        raise ModelError(f"{path}:{group.line}: unknown contents in {group.kind}")
    if values is None:
        raise ModelError(f"{path}:{group.line}: {group.kind} has no values")
    size = 1
    for index in indices:
        size *= len(index)
        if any(second <= first for first, second in zip(index, index[1:])):
            raise ModelError(f"{path}:{group.line}: index of {group.kind} does not rise")
    if len(values) != size:
        raise ModelError(f"{path}:{group.line}: {group.kind} has {len(values)} values for {size} index points")
    return Table(variables, indices, values)


def read_arc(group, pin, templates, time, capacitance, path):
    fields = {}
    for name, _, line in group.attributes:
        if name not in ARC_ATTRIBUTES:
            raise ModelError(f"{path}:{line}: unknown attribute {name} in a timing group of {pin}")
    for name in ARC_ATTRIBUTES:
        fields[name] = group.single(name, path) or ""
    if group.complex:
        raise ModelError(f"{path}:{group.complex[0][2]}: unknown {group.complex[0][0]} in a timing group of {pin}")
    related = " ".join(sorted(fields["related_pin"].split()))
    key = (pin, related, fields["timing_type"] or "combinational", fields["timing_sense"], fields["when"], fields["sdf_cond"])
    tables = {}
    for table in group.groups:
        if table.kind not in TABLE_KINDS:
            raise ModelError(f"{path}:{table.line}: unknown group {table.kind} in a timing group of {pin}")
        if table.kind in tables:
            raise ModelError(f"{path}:{table.line}: {table.kind} twice in one timing group of {pin}")
        tables[table.kind] = read_table(table, templates, time, capacitance, path)
    if not tables:
        raise ModelError(f"{path}:{group.line}: timing group of {pin} without a table")
    return key, tables


def read_pin(group, direction, templates, time, capacitance, path, pins):
    attributes = {}
    for name, value, line in group.attributes:
        if name in PIN_CAPACITANCES:
            attributes[name] = numbers(value, path, line)[0] * capacitance
        elif name in PIN_LIMITS:
            attributes[name] = numbers(value, path, line)[0] * time
        elif name not in PIN_IGNORED:
            raise ModelError(f"{path}:{line}: unknown attribute {name} in pin {', '.join(group.names)}")
    for name, _, line in group.complex:
        if name not in PIN_RANGES:
            raise ModelError(f"{path}:{line}: unknown {name} in pin {', '.join(group.names)}")
    direction = group.single("direction", path) or direction
    if not direction:
        raise ModelError(f"{path}:{group.line}: pin {', '.join(group.names)} has no direction")
    for name in group.names:
        if name in pins:
            raise ModelError(f"{path}:{group.line}: pin {name} given twice")
        arcs = {}
        for timing in group.groups:
            if timing.kind != "timing":
                raise ModelError(f"{path}:{timing.line}: unknown group {timing.kind} in pin {name}")
            key, tables = read_arc(timing, name, templates, time, capacitance, path)
            if key in arcs:
                raise ModelError(f"{path}:{timing.line}: two arcs of {name} with related pin '{key[1]}', type {key[2]}, "
                                 f"sense '{key[3]}', when '{key[4]}' and sdf_cond '{key[5]}'")
            arcs[key] = tables
        pins[name] = {"direction": direction, "attributes": attributes, "arcs": arcs}


def read_model(path, cell_name):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ModelError(f"no model {path} ({error.strerror if isinstance(error, OSError) else error})") from None
    library = parse(text, path)
    unit = (library.single("time_unit", path) or "").lower()
    if unit not in TIME_UNITS:
        raise ModelError(f"{path}: time_unit '{unit}' not read")
    time = TIME_UNITS[unit]
    loads = [arguments for name, arguments, _ in library.complex if name == "capacitive_load_unit"]
    if len(loads) != 1 or len(loads[0]) != 2 or loads[0][1].lower() not in CAPACITANCE_UNITS:
        raise ModelError(f"{path}: capacitive_load_unit not read")
    capacitance = float(loads[0][0]) * CAPACITANCE_UNITS[loads[0][1].lower()]

    templates = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        variables, indices = [], []
        for dimension in (1, 2, 3):
            variable = group.single(f"variable_{dimension}", path)
            if variable is None:
                break
            index = [arguments for name, arguments, _ in group.complex if name == f"index_{dimension}"]
            if len(index) != 1:
                raise ModelError(f"{path}:{group.line}: template {', '.join(group.names)} has no index_{dimension}")
            scale = unit_scale(variable, time, capacitance, path, group.line)
            variables.append(variable)
            indices.append([value * scale for value in numbers(",".join(index[0]), path, group.line)])
        templates[group.names[0]] = (variables, indices)

    cells = [group for group in library.groups if group.kind == "cell" and group.names == [cell_name]]
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            read_pin(group, None, templates, time, capacitance, path, pins)
        elif group.kind == "bus":
            direction = group.single("direction", path)
            for member in group.groups:
                if member.kind != "pin":
                    raise ModelError(f"{path}:{member.line}: unknown group {member.kind} in bus {', '.join(group.names)}")
                read_pin(member, direction, templates, time, capacitance, path, pins)
        elif group.kind != "pg_pin":
            raise ModelError(f"{path}:{group.line}: unknown group {group.kind} in cell {cell_name}")
    if not pins:
        raise ModelError(f"{path}: cell {cell_name} has no pins")
    corner = {name: library.single(name, path) for name in ("nom_process", "nom_voltage", "nom_temperature")}
    for name, value in corner.items():
        if value is not None:
            numbers(value, path, library.line)
    return {"name": " ".join(library.names), "corner": corner, "pins": pins}


# COMPARISON
def same_index(first, second):
    return len(first) == len(second) and all(abs(a - b) <= 1e-6 * max(1.0, abs(a)) for a, b in zip(first, second))


def compare_table(reference, model):
    if sorted(reference.variables) != sorted(model.variables):
        return None
    order = [reference.variables.index(variable) for variable in model.variables]
    interpolated = any(not same_index(reference.indices[dimension], model.indices[order.index(dimension)])
                       for dimension in range(len(reference.indices)))
    largest, extrapolated, reach = None, 0, {}
    for position in reference.points():
        point = [reference.indices[dimension][place] for dimension, place in enumerate(position)]
        mapped = [point[order[dimension]] for dimension in range(len(order))]
        outside = False
        for variable, value, index in zip(model.variables, mapped, model.indices):
            distance = max(index[0] - value, value - index[-1], 0.0)
            if distance > 1e-9:
                outside = True
                unit = "ns" if "transition" in variable else "pF"
                reach[unit] = max(reach.get(unit, 0.0), distance)
        extrapolated += outside
        if interpolated:
            new = model.evaluate(mapped)
        else:
            new = model.at([position[order[dimension]] for dimension in range(len(order))])
        old = reference.at(position)
        if largest is None or abs(new - old) > abs(largest[2]):
            largest = (old, new, new - old, point)
    return {"old": largest[0], "new": largest[1], "change": largest[2], "point": largest[3],
            "interpolated": interpolated, "extrapolated": extrapolated, "reach": reach, "variables": reference.variables}


def port_group(cell, pin):
    port = re.sub(r"\[\d+\]$", "", pin)
    for name, pattern in PORT_GROUPS[cell]:
        if re.fullmatch(pattern, port):
            return name
    raise ModelError(f"port {pin} of {cell} is in no port group")


def describe(key):
    pin, related, timing_type, sense, when, condition = key
    text = f"{pin} from {related or '-'} {timing_type}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if condition:
        text += f" sdf_cond {condition}"
    return text


def compare_corner(cell, corner, reference, model):
    if cell not in PORT_GROUPS:
        raise ModelError(f"{corner}: no port groups for cell {cell}")
    pins_old, pins_new = reference["pins"], model["pins"]
    for name, value in reference["corner"].items():
        other = model["corner"][name]
        if value != other and (value is None or other is None or abs(float(value) - float(other)) > 1e-9):
            raise ModelError(f"{corner}: {name} is {value} in the reference and {model['corner'][name]} in the model")
    result = {"corner": corner, "arcs": [], "tables": 0, "interpolated": 0, "extrapolated": 0, "incomparable": [], "reach": {},
              "only_reference": [], "only_model": [], "pins_only": [], "directions": [], "attributes": []}
    for pin in sorted(set(pins_old) | set(pins_new)):
        group = port_group(cell, pin)
        if pin not in pins_new or pin not in pins_old:
            result["pins_only"].append((pin, "reference" if pin in pins_old else "model"))
        old = pins_old.get(pin, {"arcs": {}, "attributes": {}, "direction": ""})
        new = pins_new.get(pin, {"arcs": {}, "attributes": {}, "direction": ""})
        if pin in pins_old and pin in pins_new:
            if old["direction"] != new["direction"]:
                result["directions"].append((pin, old["direction"], new["direction"]))
            for name in PIN_CAPACITANCES + PIN_LIMITS:
                if name in old["attributes"] or name in new["attributes"]:
                    result["attributes"].append((group, pin, name, old["attributes"].get(name), new["attributes"].get(name)))
        for key in sorted(set(old["arcs"]) - set(new["arcs"])):
            result["only_reference"].append((group, key))
        for key in sorted(set(new["arcs"]) - set(old["arcs"])):
            result["only_model"].append((group, key))
        for key in sorted(set(old["arcs"]) & set(new["arcs"])):
            tables = []
            for kind in TABLE_KINDS:
                first, second = old["arcs"][key].get(kind), new["arcs"][key].get(kind)
                if first is None and second is None:
                    continue
                if first is None or second is None:
                    result["incomparable"].append((key, kind, "in one model only"))
                    continue
                compared = compare_table(first, second)
                if compared is None:
                    result["incomparable"].append((key, kind, "table variables differ"))
                    continue
                compared["kind"] = kind
                tables.append(compared)
                result["tables"] += 1
                result["interpolated"] += compared["interpolated"]
                result["extrapolated"] += compared["extrapolated"]
                for unit, distance in compared["reach"].items():
                    result["reach"][unit] = max(result["reach"].get(unit, 0.0), distance)
            if tables:
                result["arcs"].append((group, key, tables))
    if not result["arcs"]:
        raise ModelError(f"{corner}: no arc compared")
    return result


# REPORT
def point_text(table):
    return ", ".join(f"{variable.replace('_', ' ')} {value:.4g}" for variable, value in zip(table["variables"], table["point"])) or "scalar"


def corner_lines(cell, result, labels):
    lines = [f"CORNER {result['corner']}"]
    lines.append(f"arcs compared {len(result['arcs'])}, tables compared {result['tables']}, "
                 f"arcs only in {labels[0]} {len(result['only_reference'])}, only in {labels[1]} {len(result['only_model'])}")
    lines.append(f"tables with other index points {result['interpolated']}, "
                 f"points read past the other table's index {result['extrapolated']}, tables not comparable {len(result['incomparable'])}")
    if result["reach"]:
        lines.append("farthest past the other table's index: " +
                     ", ".join(f"{distance:.4f} {unit}" for unit, distance in sorted(result["reach"].items())))

    lines += ["", f"Largest arc changes (ns, {labels[1]} less {labels[0]}, largest over the table's points)"]
    header = f"{'pin':<20} {'related':<8} {'type':<20} {'sense/cond':<16} {'table':<16} {labels[0]:>9} {labels[1]:>9} {'change':>8}  at"
    lines.append(header)
    ranked = sorted(((max(tables, key=lambda table: abs(table["change"])), group, key) for group, key, tables in result["arcs"]),
                    key=lambda item: -abs(item[0]["change"]))
    for table, group, key in ranked[:LARGEST]:
        pin, related, timing_type, sense, when, condition = key
        qualifier = " ".join(item for item in (sense, when, f"sdf_cond {condition}" if condition else "") if item) or "-"
        lines.append(f"{pin:<20} {related or '-':<8} {timing_type:<20} {qualifier:<16} {table['kind']:<16} "
                     f"{table['old']:>9.4f} {table['new']:>9.4f} {table['change']:>+8.4f}  {point_text(table)}")

    lines += ["", f"Largest pin capacitance changes (pF)"]
    lines.append(f"{'pin':<20} {'attribute':<18} {labels[0]:>9} {labels[1]:>9} {'change':>9}")
    capacitances = [(group, pin, name, old, new) for group, pin, name, old, new in result["attributes"]
                    if name in PIN_CAPACITANCES and old is not None and new is not None]
    for group, pin, name, old, new in sorted(capacitances, key=lambda item: -abs(item[4] - item[3]))[:LARGEST]:
        lines.append(f"{pin:<20} {name:<18} {old:>9.6f} {new:>9.6f} {new - old:>+9.6f}")
    missing = [(pin, name) for _, pin, name, old, new in result["attributes"] if old is None or new is None]
    for pin, name in missing:
        lines.append(f"{pin}: {name} in one model only")
    limits = [(pin, old, new) for _, pin, name, old, new in result["attributes"]
              if name in PIN_LIMITS and old is not None and new is not None]
    if limits:
        pin, old, new = max(limits, key=lambda item: abs(item[2] - item[1]))
        lines.append(f"largest max_transition change {new - old:+.5f} ns at {pin} ({old:.5f} to {new:.5f})")

    lines += ["", "Port groups"]
    lines.append(f"{'group':<14} {'arcs':>5} {'only ' + labels[0]:>10} {'only ' + labels[1]:>10} {'over 10 ps':>10} "
                 f"{'largest (ns)':>12}  {'at':<40} {'cap (pF)':>10}")
    for name, _ in PORT_GROUPS[cell]:
        arcs = [(max(tables, key=lambda table: abs(table["change"])), key) for group, key, tables in result["arcs"] if group == name]
        over = sum(1 for table, _ in arcs if abs(table["change"]) > SIGNIFICANT)
        if arcs:
            table, key = max(arcs, key=lambda item: abs(item[0]["change"]))
            largest, where = f"{table['change']:+.4f}", f"{key[0]} {key[2]} {table['kind']}"
        else:
            largest, where = "-", "-"
        caps = [new - old for group, _, attribute, old, new in capacitances if group == name]
        cap = f"{max(caps, key=abs):+.6f}" if caps else "-"
        only_old = sum(1 for group, _ in result["only_reference"] if group == name)
        only_new = sum(1 for group, _ in result["only_model"] if group == name)
        lines.append(f"{name:<14} {len(arcs):>5} {only_old:>10} {only_new:>10} {over:>10} {largest:>12}  {where:<40} {cap:>10}")

    for title, entries in ((f"Arcs only in {labels[0]}", result["only_reference"]), (f"Arcs only in {labels[1]}", result["only_model"])):
        if entries:
            lines += ["", title] + [f"  {describe(key)}" for _, key in entries]
    if result["pins_only"]:
        lines += ["", "Pins in one model only"] + [f"  {pin} ({side})" for pin, side in result["pins_only"]]
    if result["directions"]:
        lines += ["", "Pins whose direction changed"] + [f"  {pin}: {old} to {new}" for pin, old, new in result["directions"]]
    if result["incomparable"]:
        lines += ["", "Tables not compared"] + [f"  {describe(key)} {kind}: {why}" for key, kind, why in result["incomparable"]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--reference", required=True, help="model of the earlier release, {corner} standing for the corner")
    parser.add_argument("--model", required=True, help="model of the later release, {corner} standing for the corner")
    parser.add_argument("--labels", nargs=2, default=["reference", "model"], metavar=("REFERENCE", "MODEL"))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tables", help="CSV of every compared table")
    parser.add_argument("--fail-lost", action="store_true", help="fail on a pin or arc of the reference that the model lacks")
    arguments = parser.parse_args()

    lines = [f"{arguments.name}: cell {arguments.cell}, {arguments.labels[1]} against {arguments.labels[0]}",
             "Tables are compared at the reference's index points. Where the other table's points differ, it is "
             "interpolated linearly and extrapolated linearly past its ends."]
    failures, results = [], []
    for corner in arguments.corners:
        paths = [arguments.reference.replace("{corner}", corner), arguments.model.replace("{corner}", corner)]
        lines.append(f"{corner}: {paths[0]} and {paths[1]}")
        try:
            models = [read_model(path, arguments.cell) for path in paths]
            results.append(compare_corner(arguments.cell, corner, *models))
        except ModelError as error:
            failures.append(str(error))
    lines.append("")
    for result in results:
        lines += corner_lines(arguments.cell, result, arguments.labels)

    if arguments.tables and results:
        Path(arguments.tables).parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.tables, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "group", "pin", "related_pin", "timing_type", "timing_sense", "when", "sdf_cond", "table",
                             arguments.labels[0], arguments.labels[1], "change", "at", "index", "points_extrapolated"])
            for result in results:
                for group, key, tables in result["arcs"]:
                    for table in tables:
                        writer.writerow([result["corner"], group, *key, table["kind"], f"{table['old']:.5f}", f"{table['new']:.5f}",
                                         f"{table['change']:+.5f}", point_text(table),
                                         "interpolated" if table["interpolated"] else "same", table["extrapolated"]])

    # A model of a new implementation must keep every arc of the one that it
    # replaces, while a change of value is only reported.
    if arguments.fail_lost:
        for result in results:
            failures += [f"{result['corner']}: pin {pin} of {arguments.labels[0]} is missing from {arguments.labels[1]}"
                         for pin, side in result["pins_only"] if side == "reference"]
            failures += [f"{result['corner']}: arc {describe(key)} of {arguments.labels[0]} is missing from {arguments.labels[1]}"
                         for _, key in result["only_reference"]]

    lines += [f"FAIL: {failure}" for failure in failures]
    compared = sum(len(result["arcs"]) for result in results)
    lines.append(f"{arguments.name}: " + ("FAIL" if failures else f"{compared} arcs compared over {len(results)} corners"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
