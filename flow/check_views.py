#!/usr/bin/env python3
"""Checks the block's Liberty views of one database, given from the slowest corner to the fastest."""

import argparse
import bisect
import re
import sys

CLOCKS = ["clk_core", "pclk"]

# scan_en is held by the functional case analysis, and apb_paddr[1:0] drive nothing.
UNTIMED = ["scan_en", "apb_paddr[0]", "apb_paddr[1]"]

# The asynchronous resets have a bound to their synchronizers and no hold check.
SETUP_ONLY = ["rst_core_n", "presetn"]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
        else:
            raise ValueError(f"unexpected token {token!r} at token {position}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(values):
    return [float(word) for word in values.split(",")]


def lookup(library, table, transition, load):
    """Bilinear value of a delay table at a clock transition and an output load."""
    template = library.templates[table.arguments[0]]
    coordinates = {"input_net_transition": transition, "total_output_net_capacitance": load}
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable:
            index = table.attributes.get(f"index_{number}") or template.attributes[f"index_{number}"]
            axes.append((numbers(index[0]), coordinates.get(variable, 0.0)))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(axes) == 1:
        axes.insert(0, ([0.0], 0.0))
    (first, x), (second, y) = axes
    return interpolate2(first, second, rows, x, y)


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def interpolate2(first, second, rows, x, y):
    i0, i1, fx = bracket(first, x)
    j0, j1, fy = bracket(second, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


class Library:
    def __init__(self, path):
        self.path = path
        root = parse(open(path).read())
        libraries = root.children("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: {len(libraries)} library groups")
        self.group = libraries[0]
        self.name = self.group.arguments[0]
        self.templates = {template.arguments[0]: template for template in self.group.children("lu_table_template")}
        self.cells = self.group.children("cell")
        self.pins = {}
        for cell in self.cells:
            for pin in cell.children("pin"):
                self.pins[pin.arguments[0]] = pin
            for bus in cell.children("bus"):
                for pin in bus.children("pin"):
                    self.pins[pin.arguments[0]] = pin

    def minimum_period(self, clock):
        """The largest minimum_period constraint that the view states for a clock pin, or None."""
        periods = []
        for timing in self.pins[clock].children("timing"):
            if timing.attributes.get("timing_type") != "minimum_period":
                continue
            for kind in ("rise_constraint", "fall_constraint"):
                for table in timing.children(kind):
                    values = table.attributes.get("values")
                    words = values if isinstance(values, list) else [values]
                    periods += [float(number) for word in words for number in str(word).replace('"', "").split(",")
                                if number.strip()]
        return max(periods) if periods else None

    def clock_to_output(self, port, load):
        """Late clock-to-output of a port at zero clock transition: the slower of rise and fall, and the clock."""
        worst = None
        for timing in self.pins[port].children("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            if "sdf_cond" in timing.attributes:
                continue  # early times
            for kind in ("cell_rise", "cell_fall"):
                for table in timing.children(kind):
                    delay = lookup(self, table, 0.0, load)
                    if worst is None or delay > worst[0]:
                        worst = (delay, timing.attributes.get("related_pin"))
        return worst

    def insertion(self, clock):
        """Late clock tree delay at zero transition."""
        for timing in self.pins[clock].children("timing"):
            if timing.attributes.get("timing_type") == "max_clock_tree_path":
                delays = [lookup(self, table, 0.0, 0.0) for kind in ("cell_rise", "cell_fall")
                          for table in timing.children(kind)]
                if delays:
                    return max(delays)
        return None


def timing_types(pin):
    return {timing.attributes.get("timing_type", "combinational") for timing in pin.children("timing")}


def check_library(library, name):
    failures = []
    if not library.name.startswith(name + "_"):
        failures.append(f"library {library.name} is not named {name}_<corner>")
    if [cell.arguments[0] for cell in library.cells] != ["omu"]:
        failures.append(f"cells {[cell.arguments[0] for cell in library.cells]}, expected omu alone")
        return failures
    for clock in CLOCKS:
        pin = library.pins.get(clock)
        if pin is None or pin.attributes.get("clock") != "true":
            failures.append(f"{clock} is missing or not a clock pin")
        elif library.insertion(clock) is None:
            failures.append(f"{clock} has no clock tree delay")
    inputs = outputs = 0
    for port, pin in library.pins.items():
        direction = pin.attributes.get("direction")
        types = timing_types(pin)
        if port in CLOCKS or port in UNTIMED:
            continue
        if direction == "input":
            inputs += 1
            if not types & {"setup_rising", "setup_falling"}:
                failures.append(f"input {port} has no setup arc")
            if port not in SETUP_ONLY and not types & {"hold_rising", "hold_falling"}:
                failures.append(f"input {port} has no hold arc")
        elif direction == "output":
            outputs += 1
            if not types & {"rising_edge", "falling_edge"}:
                failures.append(f"output {port} has no clock-to-output arc")
    for port in UNTIMED + SETUP_ONLY:
        if port not in library.pins:
            failures.append(f"port {port} is missing")
    print(f"VIEWS {library.path}: library {library.name}, {len(library.pins)} pins, "
          f"{inputs} timed inputs, {outputs} outputs")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="library name before the corner")
    parser.add_argument("--port", default="rec_valid", help="output whose clock-to-output is printed")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS",
                        help="the clock's minimum period in every view must not exceed PS")
    parser.add_argument("libraries", nargs="+", help="slowest corner first")
    arguments = parser.parse_args()

    failures = []
    libraries = []
    for path in arguments.libraries:
        try:
            library = Library(path)
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")
            continue
        failures += [f"{path}: {failure}" for failure in check_library(library, arguments.name)]
        libraries.append(library)

    if len(libraries) == len(arguments.libraries) and not failures:
        for clock in CLOCKS:
            print(f"VIEWS {clock} clock tree delay: " + ", ".join(
                f"{library.name} {library.insertion(clock):.1f} ps" for library in libraries))
        for setting in arguments.period:
            clock, limit = setting.split("=")
            periods = [library.minimum_period(clock) for library in libraries]
            if None in periods:
                failures.append(f"a view states no minimum period for {clock}")
                continue
            print(f"VIEWS {clock} minimum period: " + ", ".join(
                f"{library.name} {period:.1f} ps" for library, period in zip(libraries, periods)) + f" (at most {limit})")
            if max(periods) > float(limit):
                failures.append(f"{clock} needs {max(periods):.1f} ps, more than the period of {limit} ps")
        outputs = [port for port, pin in libraries[0].pins.items() if pin.attributes.get("direction") == "output"]
        if arguments.port not in outputs:
            failures.append(f"output {arguments.port} is not in {libraries[0].path}")
        slower_misses = []
        for port in outputs:
            delays = []
            for library in libraries:
                if port not in library.pins:
                    failures.append(f"{library.path}: output {port} is missing")
                    break
                delays.append(library.clock_to_output(port, arguments.load)[0])
            else:
                if any(faster >= slower for slower, faster in zip(delays, delays[1:])):
                    slower_misses.append(port)
                if port == arguments.port:
                    clock = libraries[0].clock_to_output(port, arguments.load)[1]
                    print(f"VIEWS {port} clock-to-output from {clock} at {arguments.load:g} fF: " + ", ".join(
                        f"{library.name} {delay:.1f} ps" for library, delay in zip(libraries, delays)))
        if slower_misses:
            failures.append(f"{len(slower_misses)} outputs whose clock-to-output does not fall from corner to "
                            f"corner, first {slower_misses[0]}")

    for failure in failures[:20]:
        print(f"VIEWS FAIL {failure}")
    if failures:
        sys.exit(f"{len(failures)} problems in the views of {arguments.name}")
    print(f"VIEWS PASS {arguments.name}: {len(libraries)} views")


if __name__ == "__main__":
    main()
