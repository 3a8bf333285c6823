#!/usr/bin/env python3
import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def bare(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def registers(text):
    found = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if "CLK" in pins and "D" in pins:
            found[bare(name)] = (master, pins)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("output")
    args = parser.parse_args()

    report = json.load(open(args.report))
    unmatched = report.get("diagnosis", {}).get("unmatched", [])
    if report.get("exit_code") == 0 or not unmatched:
        sys.exit("the first job left no register without a partner")
    golden_text = open(args.golden).read()
    golden = registers(golden_text)
    candidate = registers(open(args.candidate).read())

    # Each new register takes the clock and reset of a register that both
    # netlists hold and that shares them in 1.1. Its D is its own Q, so
    # that its next state and every point behind it stay open.
    lines = []
    for index, entry in enumerate(unmatched):
        name = entry["register"]
        if entry["design"] != "candidate" or name not in candidate:
            sys.exit(f"unmatched register not in the 1.1 netlist: {entry['design']} {name}")
        master, pins = candidate[name]
        partner = None
        for other, (other_master, other_pins) in sorted(candidate.items()):
            if other in golden and all(other_pins.get(pin) == pins.get(pin) for pin in ("CLK", "RESET_B")):
                partner = other
                break
        if partner is None:
            sys.exit(f"no register of both netlists shares the clock and reset of {name}")
        golden_pins = golden[partner][1]
        net = f"eco_pair_{index}"
        lines.append(f"  wire {net};")
        connections = [f".Q({net})", f".CLK({golden_pins['CLK']} )", f".D({net})"]
        if "RESET_B" in pins:
            connections.append(f".RESET_B({golden_pins['RESET_B']} )")
        lines.append(f"  {master} \\{name}  ({', '.join(connections)});")
        print(f"{name} with the clock and reset of {partner}")

    module = golden_text.find("module beckum_rcf")
    end = golden_text.find("endmodule", module)
    if module < 0 or end < 0:
        sys.exit("no module beckum_rcf in the 1.0 netlist")
    with open(args.output, "w") as out:
        out.write(golden_text[:end] + "\n".join(lines) + "\n" + golden_text[end:])


if __name__ == "__main__":
    main()
