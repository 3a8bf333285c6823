import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m55C", "fast_1p32V_m40C")}
SRAM_INPUTS = ["A_ADDR", "A_DIN", "A_MEN", "A_WEN", "B_ADDR", "B_MEN", "B_REN"]


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(items, start=0):
    """Groups as (name, args, children) and attributes as (name, value)."""
    nodes = []
    index = start
    while index < len(items):
        name = items[index]
        if name == "}":
            return nodes, index + 1
        if items[index + 1] == ":":
            value = items[index + 2]
            index += 3
            if index < len(items) and items[index] == ";":
                index += 1
            nodes.append((name, value.strip('"')))
        elif items[index + 1] == "(":
            end = items.index(")", index)
            args = [item.strip('"') for item in items[index + 2:end] if item != ","]
            index = end + 1
            if index < len(items) and items[index] == "{":
                children, index = parse(items, index + 1)
                nodes.append((name, args, children))
            else:
                if index < len(items) and items[index] == ";":
                    index += 1
                nodes.append((name, args))
        else:
            raise ValueError(f"unexpected token {items[index + 1]!r} after {name!r}")
    return nodes, index


def cell_group(path, cell):
    """The cell's group, cut from the file before parsing."""
    if not Path(path).is_file():
        raise OSError(f"no Liberty file {path}")
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", match.group(2)))
        templates[match.group(1)] = variables
    match = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not match:
        raise ValueError(f"{path} has no cell {cell}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    nodes, _ = parse(tokens(text[match.start():end + 1]))
    return nodes[0], templates


def children(node, kind):
    return [child for child in node[2] if len(child) == 3 and child[0] == kind]


def attribute(node, name):
    values = [child[1] for child in node[2] if len(child) == 2 and child[0] == name and isinstance(child[1], str)]
    return values[0] if values else None


def pin_nodes(cell, name):
    """Every group of a pin or bus, with the pins nested in a bus."""
    found = []
    for node in cell[2]:
        if len(node) == 3 and node[0] in ("pin", "bus") and node[1] and re.sub(r"\[.*", "", node[1][0]) == name:
            found.append(node)
            found += [child for child in children(node, "pin")]
    if not found:
        raise ValueError(f"no pin {name} in {cell[1][0]}")
    return found


def timing_arcs(cell, pin, related, kind):
    arcs = [arc for node in pin_nodes(cell, pin) for arc in children(node, "timing")
            if attribute(arc, "related_pin") == related and attribute(arc, "timing_type") == kind]
    if not arcs:
        raise ValueError(f"no {kind} arc of {pin} from {related} in {cell[1][0]}")
    return arcs


def table(arc, name, templates):
    groups = children(arc, name)
    if not groups:
        return None
    group = groups[0]
    indexes = {}
    values = None
    for child in group[2]:
        if len(child) == 2 and child[0] in ("index_1", "index_2"):
            indexes[child[0]] = [float(value) for value in ",".join(child[1]).split(",")]
        elif len(child) == 2 and child[0] == "values":
            values = [[float(value) for value in row.split(",")] for row in child[1]]
    variables = templates.get(group[1][0] if group[1] else "", {})
    return variables, indexes, values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(entry, point):
    """Bilinear, extrapolated at the ends; point maps variable names to values."""
    variables, indexes, values = entry
    if "index_2" not in indexes:
        low, high, share = interpolate(indexes["index_1"], point[variables["variable_1"]])
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return row[low] + share * (row[high] - row[low])
    first, second = point[variables["variable_1"]], point[variables["variable_2"]]
    low1, high1, share1 = interpolate(indexes["index_1"], first)
    low2, high2, share2 = interpolate(indexes["index_2"], second)
    near = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
    far = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
    return near + share1 * (far - near)


def worst(cell, templates, pin, related, kind, tables, point, pick=max):
    results = []
    for arc in timing_arcs(cell, pin, related, kind):
        for name in tables:
            entry = table(arc, name, templates)
            if entry:
                results.append(lookup(entry, point))
    if not results:
        raise ValueError(f"no {'/'.join(tables)} table on {pin} from {related} in {cell[1][0]}")
    return pick(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--srams", nargs="+", default=["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"])
    parser.add_argument("--clock-slew", type=float, default=0.097, help="slew at the macro's clock pins (ns)")
    parser.add_argument("--dout-load", type=float, default=0.0057, help="load on a DOUT pin (pF)")
    parser.add_argument("--data-slew", type=float, default=0.05, help="slew at a macro input or register D pin (ns)")
    parser.add_argument("--register", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--register-load", type=float, default=0.005, help="load on a register's Q (pF)")
    parser.add_argument("--delay-cells", nargs="+", default=["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd3_1"])
    parser.add_argument("--delay-load", type=float, default=0.005, help="load on a delay cell (pF)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    lines = [f"clock slew {arguments.clock_slew} ns, DOUT load {arguments.dout_load} pF, data slew {arguments.data_slew} ns, "
             f"register {arguments.register} with {arguments.register_load} pF, delay cells with {arguments.delay_load} pF"]
    failures = []
    try:
        # MACROS
        lines += ["", f"{'macro':<34} {'corner':<6} {'B_CLK to B_DOUT':>15} "
                  + " ".join(f"{'hold ' + pin:>12}" for pin in SRAM_INPUTS)
                  + " " + " ".join(f"{'setup ' + pin:>13}" for pin in ("A_ADDR", "A_DIN", "B_ADDR"))]
        for sram in arguments.srams:
            for corner, (sram_corner, _) in CORNERS.items():
                path = next((kit / "sg13g2_sram/lib").glob(f"{sram}_{sram_corner}*.lib"), None)
                if path is None:
                    raise OSError(f"no {corner} Liberty of {sram}")
                cell, templates = cell_group(path, sram)
                point = {"input_net_transition": arguments.clock_slew, "total_output_net_capacitance": arguments.dout_load,
                         "related_pin_transition": arguments.clock_slew, "constrained_pin_transition": arguments.data_slew}
                access = worst(cell, templates, "B_DOUT", "B_CLK", "rising_edge", ("cell_rise", "cell_fall"), point)
                holds = [worst(cell, templates, pin, pin[0] + "_CLK", "hold_rising", ("rise_constraint", "fall_constraint"), point)
                         for pin in SRAM_INPUTS]
                setups = [worst(cell, templates, pin, pin[0] + "_CLK", "setup_rising", ("rise_constraint", "fall_constraint"), point)
                          for pin in ("A_ADDR", "A_DIN", "B_ADDR")]
                lines.append(f"{sram:<34} {corner:<6} {access:>15.3f} " + " ".join(f"{value:>12.3f}" for value in holds)
                             + " " + " ".join(f"{value:>13.3f}" for value in setups))

        # REGISTER AND DELAY CELLS
        lines += ["", f"{'cell':<22} {'corner':<6} {'area um2':>9} {'CLK to Q min':>12} {'CLK to Q max':>12} {'setup D':>8} "
                  f"{'hold D':>7} {'delay min':>9} {'delay max':>9}"]
        for corner, (_, cell_corner) in CORNERS.items():
            path = kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cell_corner}.lib"
            cell, templates = cell_group(path, arguments.register)
            point = {"input_net_transition": arguments.clock_slew, "total_output_net_capacitance": arguments.register_load,
                     "related_pin_transition": arguments.clock_slew, "constrained_pin_transition": arguments.data_slew}
            clock_to_q = [worst(cell, templates, "Q", "CLK", "rising_edge", ("cell_rise", "cell_fall"), point, pick)
                          for pick in (min, max)]
            setup = worst(cell, templates, "D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint"), point)
            hold = worst(cell, templates, "D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint"), point)
            lines.append(f"{arguments.register:<22} {corner:<6} {float(attribute(cell, 'area')):>9.2f} {clock_to_q[0]:>12.3f} "
                         f"{clock_to_q[1]:>12.3f} {setup:>8.3f} {hold:>7.3f}")
            for name in arguments.delay_cells:
                cell, templates = cell_group(path, name)
                point = {"input_net_transition": arguments.data_slew, "total_output_net_capacitance": arguments.delay_load}
                delays = [worst(cell, templates, "X", "A", "combinational", ("cell_rise", "cell_fall"), point, pick)
                          for pick in (min, max)]
                lines.append(f"{name:<22} {corner:<6} {float(attribute(cell, 'area')):>9.2f} {'':>12} {'':>12} {'':>8} {'':>7} "
                             f"{delays[0]:>9.3f} {delays[1]:>9.3f}")
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        failures.append(f"{type(error).__name__}: {error}")

    lines += [f"FAIL: {failure}" for failure in failures]
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
