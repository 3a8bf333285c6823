#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_pair import registers  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("module")
    parser.add_argument("report")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("output")
    args = parser.parse_args()

    report = json.load(open(args.report))
    if report.get("exit_code") not in (0, 2):
        sys.exit(f"checker ended with exit {report.get('exit_code')}: {report.get('why')}")
    unmatched = report.get("diagnosis", {}).get("unmatched", [])
    golden_text = open(args.golden).read()

    # A change without new registers leaves the old netlist as it is.
    if not unmatched:
        print("no register without a partner")
        with open(args.output, "w") as out:
            out.write(golden_text)
        return
    golden = registers(golden_text)
    candidate = registers(open(args.candidate).read())

    # As in eco_pair.py, each new register takes the clock and reset of a
    # register of both netlists, and its own Q as D.
    lines = []
    for index, entry in enumerate(unmatched):
        name = entry["register"]
        if entry["design"] != "candidate" or name not in candidate:
            sys.exit(f"unmatched register not in the new netlist: {entry['design']} {name}")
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

    found = re.search(rf"^module {re.escape(args.module)}\b", golden_text, re.M)
    end = golden_text.find("endmodule", found.start()) if found else -1
    if end < 0:
        sys.exit(f"no module {args.module} in the old netlist")
    with open(args.output, "w") as out:
        out.write(golden_text[:end] + "\n".join(lines) + "\n" + golden_text[end:])


if __name__ == "__main__":
    main()
