#!/usr/bin/env python3
"""Check the functions of named nets of a gate-level netlist by random simulation."""
import argparse
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}

FUNCTIONS = {
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi": lambda p: ~((p["A1"] & p["A2"]) | p["B1"]),
    "a221oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "a22oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "and2": lambda p: p["A"] & p["B"],
    "and3": lambda p: p["A"] & p["B"] & p["C"],
    "and4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "buf": lambda p: p["A"],
    "dlygate4sd1": lambda p: p["A"],
    "dlygate4sd2": lambda p: p["A"],
    "dlygate4sd3": lambda p: p["A"],
    "inv": lambda p: ~p["A"],
    "mux2": lambda p: (p["S"] & p["A1"]) | (~p["S"] & p["A0"]),
    "nand2": lambda p: ~(p["A"] & p["B"]),
    "nand3": lambda p: ~(p["A"] & p["B"] & p["C"]),
    "nand4": lambda p: ~(p["A"] & p["B"] & p["C"] & p["D"]),
    "nand2b": lambda p: ~(~p["A_N"] & p["B"]),
    "nand3b": lambda p: ~(~p["A_N"] & p["B"] & p["C"]),
    "nor2": lambda p: ~(p["A"] | p["B"]),
    "nor3": lambda p: ~(p["A"] | p["B"] | p["C"]),
    "nor4": lambda p: ~(p["A"] | p["B"] | p["C"] | p["D"]),
    "nor2b": lambda p: ~(p["A"] | ~p["B_N"]),
    "o21ai": lambda p: ~((p["A1"] | p["A2"]) & p["B1"]),
    "or2": lambda p: p["A"] | p["B"],
    "or3": lambda p: p["A"] | p["B"] | p["C"],
    "or4": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: ~(p["A"] ^ p["B"]),
}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {p: n.strip().lstrip("\\").strip()
                                             for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body)})
    return cells


class Simulation:
    """One round: every register output, port and macro output is random."""

    def __init__(self, cells, seed, bias):
        self.random = random.Random(seed)
        self.bias = bias
        self.values = {}
        self.logic = {}
        for name, (master, pins) in cells.items():
            kind = re.sub(r"^sg13g2_(\w+?)_\d+$", r"\1", master)
            if kind in FUNCTIONS:
                output = [n for p, n in pins.items() if p in OUTPUTS]
                if output:
                    self.logic[output[0]] = (kind, pins)
            elif kind == "tiehi":
                self.values[pins["L_HI"]] = MASK
            elif kind == "tielo":
                self.values[pins["L_LO"]] = 0

    def source(self):
        word = self.random.getrandbits(WIDTH)
        for _ in range(self.bias):
            word &= self.random.getrandbits(WIDTH)
        return word

    def net(self, name):
        stack = [name]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.logic:
                self.values[top] = self.source()
                stack.pop()
                continue
            kind, pins = self.logic[top]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = FUNCTIONS[kind]({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("change", help="gate list whose 'net' lines give the functions")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    outputs = {}
    for name, (master, pins) in cells.items():
        if "Q" in pins:
            outputs[re.sub(r"\$.*$", "", name)] = pins["Q"]
    checks = []
    for number, line in enumerate(open(args.change), 1):
        line = line.split("#", 1)[0].strip()
        if line.startswith("net "):
            name, _, expression = line[4:].partition("=")
            if not expression.strip():
                sys.exit(f"net check: line {number} has no function")
            checks.append((number, name.strip(), expression.strip()))
    if not checks:
        sys.exit("net check: the change names no net functions")

    failed = 0
    # Rounds with registers mostly low find decodes of small addresses,
    # which uniform values reach too rarely.
    for bias in (0, 2, 4):
        simulation = Simulation(cells, 11 + bias, bias)

        def register(name):
            if name not in outputs:
                raise KeyError(f"no register {name}")
            return simulation.net(outputs[name])

        def field(name, low, high, value):
            match = MASK
            for bit in range(low, high + 1):
                word = register(f"{name}[{bit}]")
                match &= word if (value >> (bit - low)) & 1 else ~word
            return match & MASK

        for number, name, expression in checks:
            try:
                wanted = eval(expression, {"q": register, "field": field}) & MASK
            except Exception as error:
                sys.exit(f"net check: line {number}: {error}")
            got = simulation.net(name)
            if got != wanted:
                print(f"net {name}: differs from '{expression}' in {bin(got ^ wanted).count('1')} of {WIDTH} "
                      f"samples (registers low with odds {2 ** bias - 1}:1)")
                failed += 1
    if failed:
        sys.exit(f"net check: {failed} failures")
    print(f"net check: {len(checks)} nets agree with their functions in {3 * WIDTH} samples")


if __name__ == "__main__":
    main()
