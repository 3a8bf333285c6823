import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list"}
WORD = re.compile(r"-?[A-Za-z_]\w*|-?\d+(\.\d+)?([eE]-?\d+)?")


def commands(path):
    text = path.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def read_instances(netlists):
    instances = {}
    for netlist in netlists:
        text = Path(netlist).read_text()
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M):
            name = match.group(2).lstrip("\\")
            instances[name] = set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    return instances


def static_misses(path, instances):
    misses = []
    references = set()
    for number, line in commands(path):
        command = line.split()[0]
        if command not in COMMANDS:
            misses.append(f"line {number}: '{command}' is not a constraint")
            continue
        for pin in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", line):
            references.add(pin)
        # Without names and queries, only options, words and numbers remain.
        rest = re.sub(r"\{[^}]*\}", " ", line)
        for query in re.findall(r"\[(\S+)", rest):
            if query not in QUERIES:
                misses.append(f"line {number}: '[{query}' is computed, not stated")
        while re.search(r"\[[^\[\]]*\]", rest):
            rest = re.sub(r"\[[^\[\]]*\]", " ", rest)
        for word in rest.split()[1:]:
            if not WORD.fullmatch(word):
                misses.append(f"line {number}: '{word}' is not a stated number or name")
    for pin in sorted(references):
        instance, _, name = pin.rpartition("/")
        if instance not in instances:
            misses.append(f"reference pin {pin}: no instance {instance} in the netlist")
        elif name not in instances[instance]:
            misses.append(f"reference pin {pin}: {instance} has no pin {name}")
    return misses, references


def read_back(arguments):
    environment = dict(os.environ, LEVEL=arguments.level, NETLIST=" ".join(arguments.netlist),
                       BLOCK_LIBS=" ".join(arguments.block_lib), SDC=arguments.sdc)
    if arguments.sram:
        environment["SRAM_MASTER"] = arguments.sram
    script = Path(__file__).with_name("sdc_readback.tcl")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"read-back did not run: {error}"], ""
    log = run.stdout + run.stderr
    Path(arguments.report).with_suffix(".log").write_text(log)
    misses = [f"read-back: {line.strip()}" for line in log.splitlines() if re.search(r"warning|error", line, re.I)]
    done = re.search(r"^read back: (\d+) clocks on (\d+) ports$", log, re.M)
    if run.returncode != 0 or not done:
        misses.append(f"read-back ended with code {run.returncode} before reading the whole file")
    return misses, done.group(0) if done else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--block-lib", nargs="*", default=[])
    parser.add_argument("--sram", help="SRAM master of the level, if not the 512x32")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    path = Path(arguments.sdc)
    lines = [f"constraints {path}"]
    try:
        misses, references = static_misses(path, read_instances(arguments.netlist))
    except OSError as error:
        misses, references = [str(error)], set()
    lines.append(f"{len(list(commands(path))) if path.exists() else 0} commands, {len(references)} reference pins")
    lines += [f"reference pin {pin}" for pin in sorted(references)]
    more, summary = read_back(arguments)
    misses += more
    lines.append(summary)
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append(f"{path.name}: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
