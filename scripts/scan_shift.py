import argparse
import json
import math
import re
import sys
from pathlib import Path

PARITY_FREE = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\w+")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\w+")
LOCKUP = re.compile(r"sg13g2_dl[lh]\w+")
BLOCK = "rcf_slice"


class Failure(Exception):
    pass


# NETLIST READING
def cell_outputs(model_files):
    outputs = {}
    for model_file in model_files:
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)endmodule", Path(model_file).read_text(), re.S):
            outputs[match.group(1)] = set(re.findall(r"\boutput\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
    return outputs


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def expression_bits(text):
    # A port expression is a net, a bit, a constant or a concatenation, most
    # significant bit first.
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", text.strip("{} \n")) if part.strip()]
        return [net_name(part.strip()) for part in parts]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, outputs):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not header:
            raise Failure(f"{path}: no module header")
        self.name = header.group(1)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        body = text[header.end():text.find("endmodule", header.end())]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                declaration = re.match(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
                for port in re.split(r"\s*,\s*", declaration.group(4).strip()):
                    names = [port]
                    if declaration.group(2) is not None:
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        names = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if keyword == "input" else self.outputs).update(net_name(name) for name in names)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                self.drivers[net_name(target.strip())] = ("assign", net_name(source.strip()))
            else:
                self.read_instance(statement, outputs, path)

    def read_instance(self, statement, outputs, path):
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise Failure(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin] = expression_bits(expression) if expression.strip() else []
        self.instances[name] = (master, pins)
        if master not in outputs:
            raise Failure(f"{path}: no model of the cell {master} (instance {name})")
        for pin in outputs[master]:
            bits = pins.get(pin, [])
            for offset, bit in enumerate(bits):
                self.drivers[bit] = (name, pin, len(bits) - 1 - offset)

    def pin_net(self, instance, pin, bit=0):
        bits = self.instances[instance][1].get(pin, [])
        if not bits:
            raise Failure(f"{self.name}: pin {pin} of {instance} is not connected")
        return bits[len(bits) - 1 - bit]


# CHAIN TRACING
# A chain is traced backwards from its scan output to its scan input
# through buffers, inverters, lockup latches and scan flops. Each flop gets
# the clock edge that it shifts on, as the parity of inversions from the
# clock port.
def clock_parity(netlist, net):
    parity = 0
    seen = set()
    while net not in netlist.inputs:
        if net in seen or net not in netlist.drivers:
            raise Failure(f"{netlist.name}: the clock net {net} has no driver that leads to a port")
        seen.add(net)
        driver = netlist.drivers[net]
        if driver[0] == "assign":
            net = driver[1]
            continue
        master = netlist.instances[driver[0]][0]
        if PARITY_FREE.fullmatch(master):
            net = netlist.pin_net(driver[0], "A")
        elif INVERTER.fullmatch(master):
            parity ^= 1
            net = netlist.pin_net(driver[0], "A")
        elif CLOCK_GATE.fullmatch(master):
            net = netlist.pin_net(driver[0], "CLK")
        elif CLOCK_MUX.fullmatch(master):
            net = netlist.pin_net(driver[0], "A1")
        else:
            raise Failure(f"{netlist.name}: the clock net {net} is driven by {master} {driver[0]}")
    return net, parity


# A flop without a scan input is on a chain when a multiplexer on its D pin
# selects A1 under the scan enable port, as on spare flops that an ECO
# stitched in metal.
def scan_mux(netlist, name):
    net = netlist.pin_net(name, "D")
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] == "assign" or not CLOCK_MUX.fullmatch(netlist.instances[driver[0]][0]):
        return None
    select = netlist.pin_net(driver[0], "S")
    seen = set()
    while select not in netlist.inputs:
        source = netlist.drivers.get(select)
        if source is None or select in seen:
            return None
        seen.add(select)
        if source[0] == "assign":
            select = source[1]
        elif PARITY_FREE.fullmatch(netlist.instances[source[0]][0]):
            select = netlist.pin_net(source[0], "A")
        else:
            return None
    return driver[0] if select == "scan_en" else None


def trace_chain(netlist, chain, blocks):
    elements = []
    inversions = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while net not in netlist.inputs:
        if net in seen:
            raise Failure(f"{netlist.name} chain {chain}: a loop at net {net}")
        seen.add(net)
        if net not in netlist.drivers:
            raise Failure(f"{netlist.name} chain {chain}: net {net} has no driver")
        driver = netlist.drivers[net]
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin, bit = driver
        master, pins = netlist.instances[name]
        if PARITY_FREE.fullmatch(master):
            net = netlist.pin_net(name, "A")
        elif INVERTER.fullmatch(master):
            inversions += 1
            net = netlist.pin_net(name, "A")
        elif "SCD" in pins and pin in ("Q", "Q_N"):
            inversions += pin == "Q_N"
            port, parity = clock_parity(netlist, netlist.pin_net(name, "CLK"))
            elements.append({"kind": "flop", "name": name, "clock": port, "parity": parity})
            net = netlist.pin_net(name, "SCD")
        elif "D" in pins and "CLK" in pins and pin in ("Q", "Q_N") and scan_mux(netlist, name):
            inversions += pin == "Q_N"
            port, parity = clock_parity(netlist, netlist.pin_net(name, "CLK"))
            elements.append({"kind": "flop", "name": name, "clock": port, "parity": parity})
            net = netlist.pin_net(scan_mux(netlist, name), "A1")
        elif LOCKUP.fullmatch(master):
            # A latch open on a high gate is kept as one open on a low gate
            # behind one more inversion.
            gate = "GATE_N" if "GATE_N" in pins else "GATE"
            port, parity = clock_parity(netlist, netlist.pin_net(name, gate))
            parity ^= gate == "GATE"
            elements.append({"kind": "latch", "name": name, "clock": port, "parity": parity})
            net = netlist.pin_net(name, "D")
        elif master == BLOCK and pin == "scan_out":
            inner = blocks[bit]
            inversions += inner["inversions"]
            for element in inner["elements"][::-1]:
                port, parity = clock_parity(netlist, netlist.pin_net(name, element["clock"]))
                elements.append(dict(element, name=f"{name}/{element['name']}", clock=port, parity=parity ^ element["parity"]))
            net = netlist.pin_net(name, "scan_in", bit)
        else:
            raise Failure(f"{netlist.name} chain {chain}: net {net} is driven by {master} {name}.{pin}")
    if net != f"scan_in[{chain}]":
        raise Failure(f"{netlist.name} chain {chain}: starts at port {net}")
    return {"elements": elements[::-1], "inversions": inversions % 2}


def shift_lag(elements):
    # Time runs in periods from a rising edge. Inputs change and outputs are
    # sampled a quarter period after the rising edge. A flop takes a bit at
    # its first edge after the bit arrives. A lockup latch passes it at once
    # while open, else when it opens, and a flop whose edge falls at that
    # opening keeps the old bit.
    time = 0.25
    for element in elements:
        phase = 0.5 * element["parity"]
        if element["kind"] == "flop":
            time = math.floor(time - phase) + 1 + phase
        else:
            opening = phase + 0.5
            if (time - opening) % 1.0 >= 0.5:
                time = math.floor(time - opening) + 1 + opening
    return math.floor(time - 0.25) + 1


# A spare scan flop waits off the chains, its scan input on a tie cell,
# until a fix wires it in.
def idle_spare(netlist, name):
    if not name.startswith("spare_"):
        return False
    driver = netlist.drivers.get(netlist.pin_net(name, "SCD"))
    return driver is not None and driver[0] != "assign" and netlist.instances[driver[0]][0] == "sg13g2_tielo"


def scan_flop_count(netlist):
    return sum(1 for name, (master, pins) in netlist.instances.items()
               if ("SCD" in pins and not idle_spare(netlist, name))
               or ("D" in pins and "CLK" in pins and scan_mux(netlist, name)))


# PLAN
def plan(arguments):
    outputs = cell_outputs(arguments.models)
    outputs[BLOCK] = {"scan_out", "reg_rdata", "reg_rvalid", "pf_fail", "fail_rsp"}
    netlist = Netlist(arguments.netlist, outputs)
    blocks = {}
    flops = scan_flop_count(netlist)
    if arguments.block:
        block = Netlist(arguments.block, outputs)
        block_chains = sum(1 for port in block.outputs if port.startswith("scan_out["))
        blocks = {chain: trace_chain(block, chain, {}) for chain in range(block_chains)}
        copies = sum(1 for master, _ in netlist.instances.values() if master == BLOCK)
        flops += copies * scan_flop_count(block)
    chains = sum(1 for port in netlist.outputs if port.startswith("scan_out["))
    if chains == 0:
        raise Failure(f"{netlist.name}: no scan_out port")
    traced = [trace_chain(netlist, chain, blocks) for chain in range(chains)]
    for chain in traced:
        chain["lag"] = shift_lag(chain["elements"])
        chain["flops"] = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        chain["latches"] = sum(1 for element in chain["elements"] if element["kind"] == "latch")
    on_chains = sum(chain["flops"] for chain in traced)
    if on_chains != flops:
        raise Failure(f"{netlist.name}: the chains hold {on_chains} of {flops} scan flops")
    cycles = max(chain["lag"] for chain in traced) + arguments.margin
    Path(arguments.out, "chains.json").write_text(json.dumps({"design": netlist.name, "flops": flops, "cycles": cycles, "chains": traced}))
    Path(arguments.out, "cycles").write_text(f"{cycles}\n")


# JUDGEMENT
def judge(arguments):
    planned = json.loads(Path(arguments.out, "chains.json").read_text())
    chains = planned["chains"]
    rows = []
    for line in Path(arguments.out, "shift.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != len(chains) or len(fields[2]) != len(chains):
            raise Failure(f"shift.txt: cannot read '{line}'")
        rows.append((fields[1][::-1], fields[2][::-1]))
    if len(rows) != planned["cycles"]:
        raise Failure(f"shift.txt holds {len(rows)} of {planned['cycles']} cycles")
    table = [f"{'chain':>5} {'flops':>6} {'latches':>7} {'length':>6} {'compared':>8} {'wrong':>6}  first wrong cycle"]
    misses = 0
    for index, chain in enumerate(chains):
        lag = chain["lag"]
        wrong = []
        for cycle in range(lag, len(rows)):
            expected = str(int(rows[cycle - lag][0][index]) ^ chain["inversions"])
            if rows[cycle][1][index] != expected:
                wrong.append(cycle)
        compared = len(rows) - lag
        misses += len(wrong) > 0 or compared < 64
        first = str(wrong[0]) if wrong else "-"
        table.append(f"{index:>5} {chain['flops']:>6} {chain['latches']:>7} {lag:>6} {compared:>8} {len(wrong):>6}  {first}")
    verdict = "FAIL" if misses else "PASS"
    table.append(f"{planned['design']}: {planned['flops']} scan flops on {len(chains)} chains, {len(chains) - misses} shift correctly: {verdict}")
    report = "\n".join(table) + "\n"
    Path(arguments.out, "report.txt").write_text(report)
    print(report, end="")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["plan", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--block", help="netlist of the hardened slice that the top instantiates")
    parser.add_argument("--models", nargs="+", default=[], help="Verilog models of the cells and macros")
    parser.add_argument("--margin", type=int, default=256)
    arguments = parser.parse_args()
    try:
        if arguments.step == "plan":
            plan(arguments)
            return 0
        return judge(arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
