import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SLICE_SKEW_NS = 0.5
BLOCK_CCLK_SKEW_NS = 0.8
SLICE_INSERTION_NS = 2.7
BLOCK_INSERTION_NS = 5.1


def read_arrivals(path):
    domains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\S+) (\S+) (-?\d+\.\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        domains[match.group(1)].append((match.group(2), float(match.group(3))))
    if not domains:
        raise ValueError(f"{path}: no register clock pins")
    return domains


def parasitics(path):
    text = Path(path).read_text()
    match = re.search(r"^parasitics (\w+)$", text, re.M)
    if not match:
        raise ValueError(f"{path}: no parasitics line")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="figures of the slice, functional mode, slow corner")
    parser.add_argument("--block", required=True, help="flat figures of the top, functional mode, slow corner")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # A row is a group of registers with its skew and insertion limits. The
    # slice rows come from the slice alone, timed from its clock pins; the
    # block rows come from the flat top, timed from the block ports.
    rows = []
    misses = []
    try:
        for folder in (arguments.slice, arguments.block):
            if parasitics(Path(folder, "slack.txt")) != "extracted":
                misses.append(f"{folder}: no extracted parasitics")
        for clock, pins in sorted(read_arrivals(Path(arguments.slice, "arrivals.txt")).items()):
            rows.append(("slice", clock, pins, SLICE_SKEW_NS, SLICE_INSERTION_NS))
        block = read_arrivals(Path(arguments.block, "arrivals.txt"))
        for clock, pins in sorted(block.items()):
            skew_limit = BLOCK_CCLK_SKEW_NS if clock == "cclk" else None
            rows.append(("block", clock, pins, skew_limit, BLOCK_INSERTION_NS))
        if "cclk" not in block:
            misses.append("the block has no cclk registers")
    except (OSError, ValueError) as error:
        misses.append(str(error))

    lines = [f"{'level':<6} {'clock':<6} {'registers':>9} {'earliest':>9} {'latest':>7} {'skew':>6} {'limit':>6} {'insertion limit':>16}"]
    for level, clock, pins, skew_limit, insertion_limit in rows:
        times = [time for pin, time in pins]
        earliest, latest = min(times), max(times)
        skew = latest - earliest
        limit = f"{skew_limit:.1f}" if skew_limit is not None else "-"
        lines.append(f"{level:<6} {clock:<6} {len(pins):>9} {earliest:>9.3f} {latest:>7.3f} {skew:>6.3f} {limit:>6} {insertion_limit:>16.1f}")
        if skew_limit is not None and skew > skew_limit:
            late = max(pins, key=lambda item: item[1])[0]
            early = min(pins, key=lambda item: item[1])[0]
            misses.append(f"{level} {clock}: skew {skew:.3f} ns between {early} and {late}")
        if latest > insertion_limit:
            misses.append(f"{level} {clock}: insertion {latest:.3f} ns at {max(pins, key=lambda item: item[1])[0]}")
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append("clock tree at the slow corner, times in ns: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
