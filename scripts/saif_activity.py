import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SAIF READING
# The file is read as nested lists. Each net of an instance below the
# scope is a pin of a cell, named as the timer names it; each net of the
# scope itself is a port.
def parse(text, path):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failure(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Failure(f"{path}: not one SAIFILE")
    return stack[0][0]


def field(node, key):
    for item in node:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def activity(net, duration):
    values = {item[0]: float(item[1]) for item in net[1:] if isinstance(item, list) and len(item) == 2}
    if "TC" not in values or "T1" not in values:
        raise Failure(f"net {net[0]} has no TC or T1")
    known = values.get("T0", 0.0) + values["T1"]
    return values["TC"] / duration, values["T1"] / known if known else 0.0


def walk(instance, path, rows, duration):
    for item in instance[2:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "NET":
            for net in item[1:]:
                name = unescape(net[0])
                rows.append(("/".join(path + [name]) if path else name, *activity(net, duration)))
        elif item[0] == "INSTANCE":
            walk(item, path + [unescape(item[1])], rows, duration)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path, / between levels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        path = Path(args.saif)
        if not path.is_file():
            raise Failure(f"no activity file {path}")
        root = parse(path.read_text(), path)
        if root[0] != "SAIFILE":
            raise Failure(f"{path}: no SAIFILE")
        number, unit = re.fullmatch(r"(\d*)\s*(\w+)", " ".join(field(root, "TIMESCALE")[1:])).groups()
        duration = float(field(root, "DURATION")[1]) * int(number or 1) * SCALE[unit]
        node = root
        for name in args.scope.split("/"):
            node = next((item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]
                         and unescape(item[1]) == name), None)
            if node is None:
                raise Failure(f"{path}: no instance {name} of scope {args.scope}")
        rows = []
        walk(node, [], rows, duration)
        with open(args.out, "w") as out:
            out.write(f"# {duration * 1e9:.1f} ns of {path}, scope {args.scope}\n")
            for name, density, duty in rows:
                out.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
        print(f"{len(rows)} nets over {duration * 1e9:.1f} ns under {args.scope}")
    except (Failure, KeyError, TypeError, AttributeError) as failure:
        print(f"FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
