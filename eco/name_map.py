#!/usr/bin/env python3
"""Carry the names of a gate-level change from one netlist to another."""
import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from net_check import FUNCTIONS, OUTPUTS  # noqa: E402
from spare_plan import read_change, read_def  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1
BIASES = (0, 2, 4)
REGISTER = re.compile(r"^sg13g2_s?dfr")
PASSING = ("buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3")
SCAN_FLOP = "scan flop, whose scan pins take the place of the multiplexer in front of the register"


def fail(message):
    sys.exit(f"name map: {message}")


# NETLISTS
# Names are kept as the layout's DEF writes them, with the brackets of an
# escaped name escaped and those of a bus bit bare, since the plan reads
# the change against the DEF.
def def_name(verilog):
    if verilog.startswith("\\"):
        return verilog[1:].replace("[", "\\[").replace("]", "\\]")
    return verilog


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    cells = {}
    for master, name, body in re.findall(r"\n\s*([A-Za-z_]\w*)\s+" + identifier + r"\s*\((.*?)\);", text, re.S):
        if master in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + identifier + r"?\s*\)", body):
            if net:
                pins[pin] = def_name(net)
        cells[def_name(name)] = (master, pins)
    return cells


def read_layout(path):
    if path.endswith(".def"):
        placed, _, nets = read_def(path)
        cells = {name: (master, {}) for name, (master, x, y) in placed.items()}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst != "PIN" and inst in cells:
                    cells[inst][1][pin] = net
        return cells
    return read_verilog(path)


def kind_of(master):
    return re.sub(r"^sg13g2_(\w+?)_\d+$", r"\1", master)


def register_key(name):
    return re.sub(r"\$.*$", "", name.replace("\\", ""))


# FUNCTIONS
# Every net is evaluated as a function of the registers' outputs, the
# ports and the macros' outputs, each a random word seeded by its own name,
# so that the same function gives the same words in both netlists.
class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = read_layout(path)
        self.logic = {}
        self.fixed = {}
        self.sources = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            kind = kind_of(master)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if name.startswith("spare_"):
                continue
            if kind in FUNCTIONS:
                output = [net for pin, net in pins.items() if pin in OUTPUTS]
                if output:
                    self.logic[output[0]] = (kind, pins)
            elif kind == "tiehi":
                self.fixed[pins["L_HI"]] = MASK
            elif kind == "tielo":
                self.fixed[pins["L_LO"]] = 0
            elif REGISTER.match(master):
                if "Q" in pins:
                    self.sources[pins["Q"]] = (register_key(name), False)
                if "Q_N" in pins:
                    self.sources[pins["Q_N"]] = (register_key(name), True)
        self.nets = set(self.driver) | set(self.loads)
        self.words = {bias: {} for bias in BIASES}

    def source(self, key, bias):
        generator = random.Random(f"{bias}:{key}")
        word = generator.getrandbits(WIDTH)
        for _ in range(bias):
            word &= generator.getrandbits(WIDTH)
        return word

    def word(self, name, bias):
        values = self.words[bias]
        stack = [name]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in self.fixed:
                values[top] = self.fixed[top]
            elif top in self.sources:
                key, inverted = self.sources[top]
                word = self.source(key, bias)
                values[top] = (~word & MASK) if inverted else word
            elif top in self.logic:
                kind, pins = self.logic[top]
                inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS}
                missing = [net for net in inputs.values() if net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[top] = FUNCTIONS[kind]({pin: values[net] for pin, net in inputs.items()}) & MASK
            else:
                values[top] = self.source(top, bias)
            stack.pop()
        return values[name]

    def signature(self, name):
        return tuple(self.word(name, bias) for bias in BIASES)

    def register_input(self, name, limit=12):
        """The register D pin that a net reaches through single-load gates."""
        net = name
        for _ in range(limit):
            loads = self.loads.get(net, [])
            for inst, pin in loads:
                if pin == "D" and REGISTER.match(self.cells[inst][0]):
                    return inst, pin
            gates = [(inst, pin) for inst, pin in loads if kind_of(self.cells[inst][0]) in FUNCTIONS]
            if len(gates) != 1:
                return None
            inst = gates[0][0]
            outputs = [n for p, n in self.cells[inst][1].items() if p in OUTPUTS]
            if not outputs:
                return None
            net = outputs[0]
        return None

    def pin_net(self, inst, pin):
        return self.cells.get(inst, (None, {}))[1].get(pin)


def complement(signature):
    return tuple(~word & MASK for word in signature)


def is_origin(netlist, net):
    inst, pin = netlist.driver.get(net, (None, None))
    return inst is not None and kind_of(netlist.cells[inst][0]) not in PASSING


# PROPOSAL
def names_of(change):
    gates, moves, first = read_change(change)
    nets, pins = [], []
    for gate in gates:
        nets += [net for net in gate["pins"].values() if not net.startswith(("eco_", "@"))]
    # Pins that move to a tie come last, so that a pin which another line
    # moves to a new net keeps its counterpart.
    for move in sorted(moves, key=lambda move: move["net"] == "@tie_low"):
        pins.append(f"{move['inst']}/{move['pin']}")
    for line in open(change):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["net"]:
            nets.append(words[1])
    return list(dict.fromkeys(nets)), pins


def propose(arguments):
    before = Netlist(arguments.before)
    after = Netlist(arguments.after)
    nets, pins = names_of(arguments.change)
    tied = {f"{move['inst']}/{move['pin']}" for move in read_change(arguments.change)[1] if move["net"] == "@tie_low"}
    entries = []
    index = {}
    for net in sorted(after.nets):
        index.setdefault(after.signature(net), []).append(net)

    # A register's output net is named by the placer's buffers, which differ
    # from one placement to the next, so such a net is given as the
    # register's output pin, whose name holds.
    def best(candidates):
        net = sorted(candidates, key=lambda net: (not is_origin(after, net), net))[0]
        inst, pin = after.driver.get(net, (None, None))
        if inst is not None and REGISTER.match(after.cells[inst][0]):
            return f"{inst}/{pin}"
        return net

    def behind_register(inst):
        outputs = [n for p, n in before.cells[inst][1].items() if p in OUTPUTS]
        if REGISTER.match(before.cells[inst][0]):
            return inst, "D"
        return before.register_input(outputs[0]) if outputs else None

    # Synthesis numbers its gates anew, so a gate of the same name is the
    # same gate only where its input and output carry the same functions.
    # A register keeps its name.
    def same_instance(inst, pin):
        if inst not in after.cells or after.pin_net(inst, pin) is None:
            return False
        if REGISTER.match(before.cells[inst][0]):
            return bool(REGISTER.match(after.cells[inst][0]))
        outputs = [p for p in before.cells[inst][1] if p in OUTPUTS]
        return all(after.pin_net(inst, p) is not None and
                   before.signature(before.pin_net(inst, p)) == after.signature(after.pin_net(inst, p)) for p in [pin] + outputs)

    taken_pins = {}
    for pin in pins:
        inst, name = pin.rsplit("/", 1)
        if inst not in before.cells:
            fail(f"pin {pin} is not in {before.path}")
        if same_instance(inst, name):
            taken_pins[pin] = pin
            continue
        target = behind_register(inst)
        if target is None or target[0] not in after.cells:
            fail(f"pin {pin} reaches no register of {arguments.after}")
        mapped = f"{target[0]}/{target[1]}"
        if mapped in taken_pins.values():
            if pin not in tied:
                fail(f"pins {pin} and {next(old for old, new in taken_pins.items() if new == mapped)} both come to {mapped}")
            entries.append((pin, "-", f"dropped, since {mapped} takes another line of the change"))
            continue
        taken_pins[pin] = mapped
        entries.append((pin, mapped, f"input of the register behind {inst}"))

    for net in nets:
        if net not in before.nets:
            fail(f"net {net} is not in {arguments.before}")
        wanted = before.signature(net)
        if net in after.nets and after.signature(net) == wanted:
            continue
        if wanted in index:
            entries.append((net, best(index[wanted]), "same function"))
            continue
        if complement(wanted) in index:
            entries.append((net, best(index[complement(wanted)]), "complement"))
            continue
        readers = [(inst, pin) for inst, pin in before.loads.get(net, []) if f"{inst}/{pin}" in taken_pins or
                   (pin == "D" and REGISTER.match(before.cells[inst][0]))]
        target = None
        for inst, pin in readers:
            target = (inst, "D") if pin == "D" and REGISTER.match(before.cells[inst][0]) else behind_register(inst)
            if target:
                break
        if target is None or after.pin_net(*target) is None:
            fail(f"net {net} has no counterpart in {arguments.after}")
        entries.append((net, f"{target[0]}/{target[1]}", "net at the register input"))

    # A register of the change whose cell has no spare in the later layout
    # takes the scan flop of the same function where that has spares.
    spare_masters = {master for name, (master, pins) in after.cells.items() if name.startswith("spare_")}
    for gate in read_change(arguments.change)[0]:
        cell = gate["cell"]
        twin = re.sub(r"^sg13g2_", "sg13g2_s", cell)
        if gate["kind"] == "flop" and cell not in spare_masters and twin in spare_masters:
            entry = (cell[len("sg13g2_"):], twin[len("sg13g2_"):], SCAN_FLOP)
            if entry not in entries:
                entries.append(entry)

    digest = lambda path: hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
    width = max([len(old) for old, _, _ in entries] + [8])
    lines = [f"# Written by eco/name_map.py from {arguments.before} ({digest(arguments.before)}) and",
             f"# {arguments.after} ({digest(arguments.after)}) for {arguments.change}.",
             "# Each line gives a name of the change, its name in the later netlist and how it",
             "# was found. A net given as INSTANCE/PIN is the net on that pin. A name that is",
             "# not listed keeps its name and function."]
    lines += [f"{old:<{width}} {new} {how}" for old, new, how in entries]
    Path(arguments.map).write_text("\n".join(lines) + "\n")
    print(f"name map: {len(entries)} names of {len(nets)} nets and {len(pins)} pins written to {arguments.map}")


# TRANSLATION
def read_map(path):
    entries = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            fail(f"{path}:{number}: an entry wants OLD NEW HOW")
        if words[0] in entries:
            fail(f"{path}:{number}: {words[0]} twice")
        entries[words[0]] = (words[1], words[2])
    return entries


def apply(arguments):
    entries = read_map(arguments.map)
    layout = Netlist(arguments.layout)
    before = Netlist(arguments.before)
    nets, pins = names_of(arguments.change)
    gates = read_change(arguments.change)[0]
    cells = {gate["cell"][len("sg13g2_"):] for gate in gates if gate["kind"] == "flop"}
    for old in entries:
        if old not in nets and old not in pins and old not in cells:
            fail(f"{arguments.map} maps {old}, which the change does not use")

    # A register that becomes a scan flop takes its multiplexer's data
    # input on D, and the multiplexer's scan input and select on SCD and SCE.
    folds = {}
    for gate in gates:
        cell = gate["cell"][len("sg13g2_"):]
        if gate["kind"] != "flop" or entries.get(cell, (None, None))[1] != SCAN_FLOP:
            continue
        name = gate["name"]
        muxes = [other for other in gates if other["pins"].get("X") == gate["pins"].get("D")
                 and other["pins"].get("A1") == f"@scan_in:{name}" and other["pins"].get("S") == f"@scan_enable:{name}"]
        if len(muxes) != 1:
            fail(f"register {name} has no scan multiplexer in front of it to fold into a scan flop")
        folds[name] = muxes[0]
    folded = {mux["name"] for mux in folds.values()}

    # Each entry must still hold on the layout: a function found again, a
    # net still on its register's input, a pin still there.
    spare_masters = {master for name, (master, pins) in layout.cells.items() if name.startswith("spare_")}
    resolved = {}
    for old, (new, how) in entries.items():
        if new == "-":
            continue
        if old in cells:
            if how != SCAN_FLOP or f"sg13g2_{new}" not in spare_masters:
                fail(f"{old} becomes {new}, which is no spare scan flop of {arguments.layout}")
            continue
        if old in pins:
            inst, _, pin = new.rpartition("/")
            if layout.pin_net(inst, pin) is None:
                fail(f"pin {new} for {old} is not in {arguments.layout}")
            continue
        if "/" in new:
            inst, _, pin = new.rpartition("/")
            if layout.pin_net(inst, pin) is None:
                fail(f"pin {new} for net {old} is not connected in {arguments.layout}")
            resolved[old] = layout.pin_net(inst, pin)
            new = resolved[old]
        if new not in layout.nets:
            fail(f"net {new} for {old} is not in {arguments.layout}")
        if how in ("same function", "complement"):
            wanted = before.signature(old)
            if how == "complement":
                wanted = complement(wanted)
            if layout.signature(new) != wanted:
                fail(f"net {new} in {arguments.layout} does not carry the {how} of {old}")
        elif how != "net at the register input":
            fail(f"{old}: unknown way '{how}'")
    for name in nets + pins:
        if name in entries:
            continue
        inst, _, pin = name.rpartition("/")
        known = layout.pin_net(inst, pin) is not None if name in pins else name in layout.nets
        if not known:
            fail(f"{name} is in neither {arguments.layout} nor {arguments.map}")

    def rename(name):
        return resolved.get(name, entries[name][0] if name in entries else name)

    out = [f"# {arguments.change} with the names of {arguments.map}"]
    dropped = 0
    for line in open(arguments.change):
        text, hash_mark, comment = line.rstrip("\n").partition("#")
        words = text.split()
        if not words:
            out.append(line.rstrip("\n"))
            continue
        if words[0] == "net":
            name, _, function = text.strip()[4:].partition("=")
            name = name.strip()
            if name in entries and entries[name][1] == "complement":
                function = f" ~({function.strip()})"
            out.append(f"net {rename(name)} ={function}")
        elif words[0] in ("gate", "flop"):
            if words[1] in folded:
                out.append(f"# folded into its scan flop: {text.strip()}")
                continue
            pins = dict(word.partition("=")[::2] for word in words[3:])
            if words[1] in folds:
                mux = folds[words[1]]["pins"]
                pins.update(D=mux["A0"], SCD=mux["A1"], SCE=mux["S"])
                words[2] = entries[words[2]][0]
            pins_text = [f"{pin}={rename(net)}" for pin, net in pins.items()]
            out.append(" ".join(words[:3] + pins_text))
        elif words[0] == "move":
            if rename(words[1]) == "-":
                out.append(f"# dropped: {text.strip()} ({entries[words[1]][1]})")
                dropped += 1
                continue
            net = words[2] if words[2].startswith(("eco_", "@")) else rename(words[2])
            out.append(f"move {rename(words[1])} {net}")
        else:
            out.append(text.rstrip())
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"name map: {len(entries)} names carried over and {dropped} lines dropped in {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("propose", help="write a map from the functions of both netlists")
    first.add_argument("--before", required=True, help="DEF or netlist that the change is written against")
    first.add_argument("--after", required=True, help="DEF or netlist to carry it to")
    first.add_argument("--change", required=True)
    first.add_argument("--map", required=True)
    second = commands.add_parser("apply", help="write the change with the map's names")
    second.add_argument("--layout", required=True, help="DEF or netlist that the names must be in")
    second.add_argument("--before", required=True, help="DEF or netlist that the change is written against")
    second.add_argument("--change", required=True)
    second.add_argument("--map", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    propose(arguments) if arguments.command == "propose" else apply(arguments)


if __name__ == "__main__":
    main()
