import argparse
import re
import sys
from pathlib import Path


def read_slack(path):
    text = path.read_text()
    figures = {}
    for line in text.splitlines():
        match = re.fullmatch(r"parasitics (\w+)|(setup|hold) (-?\d+\.\d+) (-?\d+\.\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        if match.group(1):
            figures["parasitics"] = match.group(1)
        else:
            figures[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    for key in ("parasitics", "setup", "hold"):
        if key not in figures:
            raise ValueError(f"{path}: no {key} line")
    return figures


def read_budget(path):
    match = re.search(r"^set shift_pin_skew \{(\w+) ([\d.]+)\}", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path}: no shift_pin_skew setting")
    return match.group(1), float(match.group(2))


def read_pins(path):
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}: cannot read '{line}'")
        arrivals[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals


def pin_skew(arrivals, pin):
    # The worst offset either way between the budgeted pin and cclk, early
    # against late.
    lines = []
    for slice_name in sorted({key[0] for key in arrivals}):
        if (slice_name, "cclk") not in arrivals or (slice_name, pin) not in arrivals:
            raise ValueError(f"{slice_name}: no arrival at cclk or {pin}")
        cclk_early, cclk_late = arrivals[(slice_name, "cclk")]
        pin_early, pin_late = arrivals[(slice_name, pin)]
        lines.append((slice_name, max(pin_late - cclk_early, cclk_late - pin_early)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder with one MODE_CORNER folder of figures each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--budget", help="block settings that give the shift skew budget at its clock pins")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<6} {'setup ns':>9} {'setup tns':>10} {'hold ns':>9} {'hold tns':>10}  parasitics"]
    misses = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = Path(arguments.figures, f"{mode}_{corner}", "slack.txt")
            try:
                figures = read_slack(path)
            except (OSError, ValueError) as error:
                misses.append(str(error))
                lines.append(f"{mode:<6} {corner:<6} {'unread':>9}")
                continue
            setup, setup_total = figures["setup"]
            hold, hold_total = figures["hold"]
            lines.append(f"{mode:<6} {corner:<6} {setup:>9.3f} {setup_total:>10.3f} {hold:>9.3f} {hold_total:>10.3f}  {figures['parasitics']}")
            if figures["parasitics"] != "extracted":
                misses.append(f"{mode} {corner}: no extracted parasitics")
            for check, slack in (("setup", setup), ("hold", hold)):
                if slack < 0:
                    misses.append(f"{mode} {corner}: {check} slack {slack:.3f} ns")
    if arguments.budget:
        try:
            pin, budget = read_budget(arguments.budget)
        except (OSError, ValueError) as error:
            misses.append(str(error))
        else:
            lines.append(f"shift skew between cclk and {pin} at each slice, budget {budget:.3f} ns")
            for corner in arguments.corners:
                path = Path(arguments.figures, f"shift_{corner}", "pins.txt")
                try:
                    skews = pin_skew(read_pins(path), pin)
                except (OSError, ValueError) as error:
                    misses.append(str(error))
                    continue
                for slice_name, skew in skews:
                    lines.append(f"shift  {corner:<6} {slice_name:<10} {skew:>7.3f}")
                    if skew > budget:
                        misses.append(f"shift {corner}: {slice_name} {pin} is {skew:.3f} ns from cclk, over {budget:.3f} ns")
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append("flat timing: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
