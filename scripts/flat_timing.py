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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder with one MODE_CORNER folder of figures each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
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
    lines += [f"FAIL: {miss}" for miss in misses]
    lines.append("flat timing: " + ("FAIL" if misses else "PASS"))
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
