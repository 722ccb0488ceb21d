#!/usr/bin/env python3
"""SHA-256 of a layout's die, rows and pins, as a DEF gives them."""
import argparse
import hashlib
import re
import sys


def digest(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*?;", text, re.M)
    rows = re.findall(r"^ROW .*?;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not rows or not pins:
        raise SystemExit(f"OUTLINE FAIL {path} lacks a die area, rows or pins")
    # The net on a pin is left out, since port buffers rename it between placement and routing.
    pin_lines = [re.sub(r"\+ NET \S+ ", "", " ".join(line.split())) for line in pins.group(1).splitlines() if line.strip()]
    lines = [die.group(0)] + rows + pin_lines
    count = sum(line.startswith("- ") for line in pin_lines)
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(rows), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="file whose first word is the digest that the layout must give")
    arguments = parser.parse_args()
    value, rows, pins = digest(arguments.def_file)
    if arguments.expect is None:
        print(value)
        return 0
    expected = open(arguments.expect).read().split()[0]
    if value != expected:
        print(f"OUTLINE FAIL {arguments.def_file} gives {value}, {arguments.expect} holds {expected}")
        return 1
    print(f"OUTLINE PASS {arguments.def_file}: die, {rows} rows and {pins} pins as {arguments.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
