import argparse
import re
import sys
from pathlib import Path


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
    arguments = parser.parse_args()
    return {"wrapper": wrapper, "judge": judge, "arcs": arcs}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
