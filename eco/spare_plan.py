#!/usr/bin/env python3
"""Map a gate-level change onto the spare cells of a routed layout."""
import argparse
import math
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
MAX_FANOUT = 8

# A pin of the start layout pulls a gate four times as hard as another new
# gate does, so that a gate inserted on an existing path sits on it.
ANCHOR_WEIGHT = 4

# A new register joins a clock leaf with a sink within this distance, um.
# On a leaf of six sinks, one 179 um away slowed the edge at every sink to
# 172 ps at the typical corner, over the limit of 150 ps.
LEAF_REACH = 120.0


def fail(message):
    sys.exit(f"spare plan: {message}")


# LAYOUT
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place is None:
            fail(f"component {words[1]} has no place")
        cells[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units)
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            ports[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n    - ", section)[1:]:
        head = entry.split("+", 1)[0]
        name = head.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = pins
    return cells, ports, nets


def base_name(master):
    return re.sub(r"^sg13g2_", "", master)


class Layout:
    def __init__(self, path):
        self.cells, self.ports, self.nets = read_def(path)
        self.pin_net = {}
        self.inst_pins = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                self.inst_pins.setdefault(inst, []).append(pin)
                if inst == "PIN" or pin in OUTPUTS:
                    self.driver[net] = (inst, pin)

    def place(self, inst):
        if inst == "PIN":
            return None
        master, x, y = self.cells[inst]
        return (x, y)

    def loads(self, net):
        return [(i, p) for i, p in self.nets[net] if i != "PIN" and p not in OUTPUTS]

    def upstream(self, net):
        """Instances from a net's driver back to a port, following the first input."""
        chain = []
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, pin = self.driver[net]
            if inst == "PIN":
                chain.append(("PIN", pin))
                break
            master = self.cells[inst][0]
            chain.append((inst, master))
            inputs = [p for p in self.inst_pins.get(inst, []) if p not in OUTPUTS]
            source = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            if source is None:
                break
            net = self.pin_net[(inst, source)]
        return chain, net


# CHANGE
def read_change(path):
    gates = []
    moves = []
    first = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("gate", "flop"):
            if len(words) < 4:
                fail(f"{path}:{number}: a {words[0]} needs a name, a cell and pins")
            pins = {}
            for word in words[3:]:
                if "=" not in word:
                    fail(f"{path}:{number}: pin '{word}' has no net")
                pin, net = word.split("=", 1)
                pins[pin] = net
            gates.append({"kind": words[0], "name": words[1], "cell": "sg13g2_" + words[2], "pins": pins,
                          "line": number})
        elif words[0] == "net":
            continue
        elif words[0] == "first":
            first.extend(words[1:])
        elif words[0] == "move":
            if len(words) != 3 or "/" not in words[1]:
                fail(f"{path}:{number}: move wants INSTANCE/PIN NET")
            inst, pin = words[1].rsplit("/", 1)
            moves.append({"inst": inst, "pin": pin, "net": words[2], "line": number})
        else:
            fail(f"{path}:{number}: unknown line '{words[0]}'")
    return gates, moves, first


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF of the start")
    parser.add_argument("change", help="gate list of the change")
    parser.add_argument("plan", help="Tcl plan to write")
    parser.add_argument("--reach", type=float, default=250.0, help="largest distance to a spare, um")
    parser.add_argument("--clock", default="cclk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--report", required=True)
    parser.add_argument("--most", type=float, help="largest distance from a gate to the spare that it took, um")
    parser.add_argument("--placed", action="store_true",
                        help="the layout has no clock tree yet, so clock, reset and scan enable nets take any fanout")
    args = parser.parse_args()

    # A placed layout drives each clock, reset and scan enable from one net
    # or a few, whose leaves the tree and repairs make later. A register of
    # the change then joins the net that its nearest sink is on.
    def has_room(net, used=0):
        return args.placed or used + len(layout.loads(net)) < MAX_FANOUT

    layout = Layout(args.layout)
    gates, moves, first = read_change(args.change)
    if not gates:
        fail("the change has no gates")
    names = {g["name"] for g in gates}
    if len(names) != len(gates):
        fail("two gates share a name")

    # EXISTING NETS AND PINS
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("@") or net.startswith("eco_"):
                continue
            if net not in layout.nets:
                fail(f"line {gate['line']}: net {net} is not in the layout")
    for move in moves:
        if (move["inst"], move["pin"]) not in layout.pin_net:
            fail(f"line {move['line']}: pin {move['inst']}/{move['pin']} is not connected in the layout")
        if not move["net"].startswith("eco_") and move["net"] != "@tie_low":
            fail(f"line {move['line']}: a moved pin goes to a new net or to @tie_low")
    drivers = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("eco_") and pin in OUTPUTS:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = gate["name"]
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("eco_") and pin not in OUTPUTS and net not in drivers:
                fail(f"line {gate['line']}: net {net} has no driver")
    for move in moves:
        if move["net"] == "@tie_low":
            continue
        if move["net"] not in drivers:
            fail(f"line {move['line']}: net {move['net']} has no driver")

    # TARGET PLACES
    # Each gate is placed at the mean of the pins that it joins: the
    # driver of each existing net it reads, the pins that move to its
    # output, and the other new gates on its nets.
    anchors = {g["name"]: [] for g in gates}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("eco_") or net.startswith("@"):
                continue
            inst, _ = layout.driver.get(net, ("PIN", None))
            where = layout.place(inst) if inst != "PIN" else None
            if where:
                anchors[gate["name"]].append(where)
    for move in moves:
        if move["net"] in drivers:
            anchors[drivers[move["net"]]].append(layout.place(move["inst"]))
    neighbours = {g["name"]: set() for g in gates}
    by_net = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("eco_"):
                by_net.setdefault(net, set()).add(gate["name"])
    for net, members in by_net.items():
        for member in members:
            neighbours[member] |= members - {member}
    all_anchors = [a for points in anchors.values() for a in points]
    middle = (sum(a[0] for a in all_anchors) / len(all_anchors), sum(a[1] for a in all_anchors) / len(all_anchors))
    target = {}
    for name, points in anchors.items():
        target[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else middle
    def settle(fixed):
        nonlocal target
        for _ in range(30):
            moved = {}
            for name in target:
                if name in fixed:
                    moved[name] = fixed[name]
                    continue
                points = ANCHOR_WEIGHT * anchors[name] + [target[n] for n in neighbours[name]]
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            target = moved

    # CLOCK LEAVES AND RESET NETS
    # A new register joins the nearest leaf of the clock that no clock gate
    # or delay cell lies behind and that has room under the fanout limit,
    # within LEAF_REACH of it, since a far sink slows the whole leaf's
    # clock edge. Its reset is the nearest reset net of the port's
    # registers.
    def ungated_leaf(net):
        chain, root = layout.upstream(net)
        if not chain or chain[-1] != ("PIN", args.clock):
            return False
        return not any(str(master).startswith(CLOCK_GATES) or "dlygate" in str(master) for inst, master in chain)

    leaves = []
    resets = []
    for net, pins in layout.nets.items() if any(g["kind"] == "flop" for g in gates) else []:
        sinks = [(i, p) for i, p in pins if p == "CLK" and i != "PIN" and layout.cells[i][0].startswith("sg13g2_sdf")]
        if sinks and has_room(net) and ungated_leaf(net):
            leaves.append(net)
        resetters = [(i, p) for i, p in pins if p == "RESET_B" and i != "PIN" and not i.startswith("spare_")]
        if resetters and has_room(net):
            chain, _ = layout.upstream(net)
            if chain and chain[-1] == ("PIN", args.reset):
                resets.append(net)
    registers = [g for g in gates if g["kind"] == "flop"]
    if registers and not leaves:
        fail(f"no ungated leaf of {args.clock} has room for another register")
    if registers and not resets:
        fail(f"no net of {args.reset} has room for another register")

    leaf_sinks = {leaf: [layout.place(i) for i, p in layout.loads(leaf)] for leaf in leaves}

    def leaf_reach(where, leaf):
        return min(distance(where, point) for point in leaf_sinks[leaf])

    # SCAN LINK
    # A register goes in front of a scan register on its own leaf: the net
    # into that register's SCD feeds the spare multiplexer, and the new
    # register's Q takes over the SCD pin. The nearest leaf with room and
    # with such a register free is taken, and a spare flop with none in
    # reach is passed over.
    used_nets = {}
    clock_of = {}
    reset_of = {}

    # The scan multiplexer's select takes the nearest scan_en net with room,
    # a net that drives the SCE pins of scan registers.
    enable_sinks = {}
    for (inst, pin), net in layout.pin_net.items():
        if pin == "SCE" and inst != "PIN":
            enable_sinks.setdefault(net, []).append(layout.place(inst))
    scan_of = {}
    taken_links = set()

    def choose_link(where):
        choices = []
        for leaf in leaves:
            if not has_room(leaf, used_nets.get(leaf, 0)):
                continue
            reach = leaf_reach(where, leaf)
            if reach > LEAF_REACH:
                continue
            for inst, pin in layout.loads(leaf):
                if pin != "CLK" or inst in taken_links or not layout.cells[inst][0].startswith("sg13g2_sdf"):
                    continue
                choices.append((reach, distance(where, layout.place(inst)), leaf, inst))
        if not choices:
            return None
        enables = [(min(distance(where, point) for point in enable_sinks[net]), net) for net in enable_sinks
                   if has_room(net, used_nets.get(net, 0))]
        if not enables:
            return None
        return min(choices) + (min(enables)[1],)

    def take_link(name, choice):
        reach, length, leaf, inst, enable = choice
        clock_of[name] = (reach, leaf)
        used_nets[leaf] = used_nets.get(leaf, 0) + 1
        taken_links.add(inst)
        used_nets[enable] = used_nets.get(enable, 0) + 1
        scan_of[name] = (inst, layout.pin_net[(inst, "SCD")], enable, length)

    # SPARE ASSIGNMENT
    # Registers take their spares first, then multiplexers, two-level
    # gates, the simple gates and inverters. After each type the gates
    # still free settle again between the spares already taken, so that the
    # gates of one bit gather round their register. Within a type the
    # closest pair of gate and free spare is taken first.
    spares = {}
    for inst, (master, x, y) in layout.cells.items():
        if inst.startswith("spare_"):
            spares.setdefault(master, []).append(inst)
    order = ["sg13g2_dfrbp_1", "sg13g2_sdfrbp_1", "sg13g2_mux2_1", "sg13g2_a22oi_1", "sg13g2_a21oi_1", "sg13g2_nor2_1", "sg13g2_nand2_1",
             "sg13g2_inv_1", "sg13g2_buf_2"]
    masters = sorted({g["cell"] for g in gates}, key=lambda m: (order.index(m) if m in order else len(order), m))
    assignment = {}
    wanted_at = {}
    fixed = {}
    taken = set()
    settle(fixed)

    # Gates on the timing paths of the start layout, which the change
    # lists as first, take their spares one by one ahead of the rest, each
    # the one nearest the existing pins that it joins.
    for gate in first:
        if gate not in names:
            fail(f"first names {gate}, which is not a gate of the change")
        master = next(g["cell"] for g in gates if g["name"] == gate)
        free = [s for s in spares.get(master, []) if s not in taken]
        if not free:
            fail(f"no spare {master} left for gate {gate}")
        points = anchors[gate]
        if points:
            target[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        length, spare = min((distance(target[gate], layout.place(s)), s) for s in free)
        if length > args.reach:
            fail(f"gate {gate} ({master}) has no free spare within {args.reach} um (nearest {length:.0f} um)")
        assignment[gate] = spare
        wanted_at[gate] = target[gate]
        taken.add(spare)
        fixed[gate] = layout.place(spare)
        settle(fixed)

    for master in masters:
        wanted = [g["name"] for g in gates if g["cell"] == master and g["name"] not in assignment]
        free = [s for s in spares.get(master, []) if s not in taken]
        if any(g["kind"] == "flop" for g in gates if g["cell"] == master):
            # A register takes a spare flop only in a group whose
            # multiplexer is still free, one register a group, so that its
            # scan multiplexer stands beside it. A scan flop needs none, and
            # a group's scan flops may all be taken.
            def group(name):
                return name.split("_")[1]
            needs_mux = "SCD" not in next(g["pins"] for g in gates if g["cell"] == master)
            if needs_mux:
                muxes = {group(s) for s in spares.get("sg13g2_mux2_1", []) if s not in taken}
                free = [s for s in free if group(s) in muxes]
            by_group = {}
            pairs = sorted((distance(target[g], layout.place(s)), g, s) for g in wanted for s in free)
            for length, gate, spare in pairs:
                if gate in assignment or spare in taken or (needs_mux and group(spare) in by_group):
                    continue
                if length > args.reach:
                    beside = "" if "SCD" in next(g["pins"] for g in gates if g["name"] == gate) else " beside a free multiplexer"
                    fail(f"register {gate} has no spare flop{beside} within {args.reach} um")
                choice = choose_link(layout.place(spare))
                if choice is None:
                    continue
                take_link(gate, choice)
                assignment[gate] = spare
                wanted_at[gate] = target[gate]
                taken.add(spare)
                by_group[group(spare)] = gate
                fixed[gate] = layout.place(spare)
            missing = [g for g in wanted if g not in assignment]
            if missing:
                fail(f"registers {' '.join(missing)} find no group with a free multiplexer")
            settle(fixed)
            continue
        if len(free) < len(wanted):
            fail(f"{len(wanted)} gates of {master} and {len(free)} spares")
        pairs = sorted((distance(target[g], layout.place(s)), g, s) for g in wanted for s in free)
        for length, gate, spare in pairs:
            if gate in assignment or spare in taken:
                continue
            if length > args.reach:
                fail(f"gate {gate} ({master}) has no free spare within {args.reach} um (nearest {length:.0f} um)")
            assignment[gate] = spare
            wanted_at[gate] = target[gate]
            taken.add(spare)
            fixed[gate] = layout.place(spare)
        settle(fixed)

    def nearest_net(candidates, where, used):
        best = None
        for net in candidates:
            if not has_room(net, used.get(net, 0)):
                continue
            points = [layout.place(i) for i, p in layout.loads(net)]
            length = min(distance(where, p) for p in points)
            if best is None or length < best[0]:
                best = (length, net)
        if best is None:
            fail("no net left with room under the fanout limit")
        used[best[1]] = used.get(best[1], 0) + 1
        return best

    for gate in gates:
        if gate["kind"] != "flop":
            continue
        where = layout.place(assignment[gate["name"]])
        reset_of[gate["name"]] = nearest_net(resets, where, used_nets)

    # NET NAMES OF THE PLACEHOLDERS
    # A pin tied low takes the nearest spare tie cell with room under the
    # fanout limit, counting the inputs that the change took off it.
    taken_spares = set(assignment.values())

    def tie_low(where, line):
        options = []
        for tie, (master, x, y) in layout.cells.items():
            if master != "sg13g2_tielo" or not tie.startswith("spare_"):
                continue
            tie_net = layout.pin_net.get((tie, "L_LO"))
            if tie_net is None:
                continue
            left = [i for i, p in layout.loads(tie_net) if i not in taken_spares]
            if len(left) + used_nets.get(tie_net, 0) < MAX_FANOUT:
                options.append((distance(where, layout.place(tie)), tie_net))
        if not options:
            fail(f"line {line}: no tie cell has room for another input")
        length, net = min(options)
        used_nets[net] = used_nets.get(net, 0) + 1
        return net

    resolved = []
    for gate in gates:
        pins = {}
        for pin, net in gate["pins"].items():
            if net == "@clock":
                net = clock_of[gate["name"]][1]
            elif net == "@reset":
                net = reset_of[gate["name"]][1]
            elif net.startswith("@scan_in:") or net.startswith("@scan_enable:"):
                kind, owner = net[1:].split(":", 1)
                if owner not in scan_of:
                    fail(f"line {gate['line']}: {owner} is not a register of the change")
                net = scan_of[owner][1] if kind == "scan_in" else scan_of[owner][2]
            elif net == "@tie_low":
                net = tie_low(layout.place(assignment[gate["name"]]), gate["line"])
            elif net.startswith("@"):
                fail(f"line {gate['line']}: unknown placeholder {net}")
            pins[pin] = net
        resolved.append((gate, pins))
    all_moves = [(m["inst"], m["pin"], tie_low(layout.place(m["inst"]), m["line"]) if m["net"] == "@tie_low" else m["net"])
                 for m in moves]
    for name, (inst, scan_net, enable, length) in scan_of.items():
        flop = next(g for g in gates if g["name"] == name)
        all_moves.append((inst, "SCD", flop["pins"]["Q"]))

    # PLAN
    def tcl(word):
        return "{" + word + "}"

    with open(args.plan, "w") as plan:
        for gate, pins in resolved:
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            plan.write(f"eco_gate {tcl(gate['name'])} {tcl(assignment[gate['name']])} {{{connections}}}\n")
        for inst, pin, net in all_moves:
            plan.write(f"eco_move {tcl(inst)} {pin} {tcl(net)}\n")

    # REPORT
    with open(args.report, "w") as report:
        report.write(f"{'gate':28} {'cell':16} {'spare':24} {'target x,y um':>18} {'spare x,y um':>18} {'distance um':>11}\n")
        for gate in gates:
            spare = assignment[gate["name"]]
            where = layout.place(spare)
            report.write(f"{gate['name']:28} {gate['cell']:16} {spare:24} "
                         f"{wanted_at[gate['name']][0]:8.1f},{wanted_at[gate['name']][1]:8.1f} "
                         f"{where[0]:8.1f},{where[1]:8.1f} {distance(wanted_at[gate['name']], where):11.1f}\n")
        report.write("\n")
        for name in clock_of:
            inst, scan_net, enable, length = scan_of[name]
            report.write(f"register {name}: clock leaf {clock_of[name][1]} ({clock_of[name][0]:.1f} um, "
                         f"{len(layout.loads(clock_of[name][1]))} sinks before), reset net {reset_of[name][1]} "
                         f"({reset_of[name][0]:.1f} um), scan in front of {inst} ({length:.1f} um)\n")
        counts = {}
        for gate in gates:
            counts[gate["cell"]] = counts.get(gate["cell"], 0) + 1
        report.write("\nspares used: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) + "\n")
        groups = sorted({re.match(r"spare_(\d+)_", assignment[g["name"]]).group(1) for g in gates}, key=int)
        report.write(f"groups used: {len(groups)} ({' '.join(groups)})\n")
    print(f"spare plan: {len(gates)} gates on spares, {len(all_moves)} pins moved, {len(clock_of)} registers")

    # With --most, the plan searches as far as --reach, so that the report
    # gives every gate, and then fails each gate farther from its spare.
    if args.most is not None:
        far = [(gate["name"], gate["cell"], assignment[gate["name"]],
                distance(wanted_at[gate["name"]], layout.place(assignment[gate["name"]]))) for gate in gates]
        far = [item for item in far if item[3] > args.most]
        for name, cell, spare, length in far:
            print(f"FAIL: gate {name} ({cell}) is {length:.1f} um from its spare {spare}")
        if far:
            fail(f"{len(far)} of {len(gates)} gates are more than {args.most:.0f} um from their spares")


if __name__ == "__main__":
    main()
