#!/usr/bin/env python3
"""Holds a floorplan and a placed DEF to the flow's floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N", "FN", "FS", "S"}
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
SIDES = [
    ("west", ["pix_*", "col_*", "clk_core", "rst_core_n"]),
    ("east", ["pt_*", "rec_*"]),
    ("south", ["apb_*", "pclk", "presetn", "scan_*"]),
]
MEMORY_COUNTS = {"fakeram_256x64": 15, "fakeram7_2048x39": 4, "fakeram7_256x256": 1, "fakeregfile_64x64": 1}
CLOCK_INPUTS = ("CLK", "A")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(folder):
    sizes, outputs = {}, defaultdict(set)
    names = [name for name in os.listdir(folder) if name.endswith(".lef")]
    for name in names:
        master = pin = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, outputs


def tokens(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            yield from line.split()


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    words = list(tokens(path))
    index = 0
    section = None
    while index < len(words):
        word = words[index]
        if word == "UNITS" and words[index + 1] == "DISTANCE":
            design["dbu"] = float(words[index + 3])
            index += 4
        elif word == "DIEAREA":
            numbers = [float(w) for w in words[index + 1:index + 9] if w not in "()"]
            design["die"] = numbers[:4]
            index += 9
        elif word == "ROW":
            _, _, _, x, y, _, _, count, _, _, _, step, _ = words[index:index + 13]
            design["rows"].append((float(x), float(y), int(count), float(step)))
            index += 13
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = word
            index += 3
        elif word == "END" and section and words[index + 1] == section:
            section = None
            index += 2
        elif word == "-" and section in ("COMPONENTS", "PINS", "NETS"):
            end = words.index(";", index)
            record = words[index + 1:end]
            if section == "COMPONENTS":
                name, master = record[0], record[1]
                status, x, y, orientation = None, 0.0, 0.0, None
                for position, item in enumerate(record):
                    if item in ("PLACED", "FIXED", "FIRM", "COVER"):
                        status = item
                        x, y = float(record[position + 2]), float(record[position + 3])
                        orientation = record[position + 5]
                design["components"][name] = (master, status, x, y, orientation)
            elif section == "PINS":
                name = record[0]
                layer = x = y = direction = use = box = None
                for position, item in enumerate(record):
                    if item == "DIRECTION":
                        direction = record[position + 1]
                    if item == "USE":
                        use = record[position + 1]
                    if item == "LAYER":
                        layer = record[position + 1]
                        box = tuple(float(w) for w in record[position + 2:position + 10] if w not in "()")
                    if item in ("PLACED", "FIXED"):
                        x, y = float(record[position + 2]), float(record[position + 3])
                design["pins"][name] = (layer, x, y)
                design.setdefault("directions", {})[name] = direction
                design.setdefault("pin_shapes", {})[name] = (box, use)
            else:
                name = record[0]
                members = []
                position = 1
                while position < len(record) and record[position] == "(":
                    members.append((record[position + 1], record[position + 2]))
                    position += 4
                design["nets"][name] = members
            index = end + 1
        else:
            index += 1
    return design


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def corrupt(design, floorplan, sizes):
    """Turns one memory on its side, moves one west pin to the north edge, swaps the first two east pins and puts
    the first south pin on another layer, widens the box of clk_core, turns rec_ready into an output, takes one cell
    out of the first spare cluster, removes the last cluster whole, and leaves standard cells out of the floorplan
    until its utilization has fallen by about 0.4 points,
    which a floor of half a point below the target catches and a band of one point either side does not."""
    spares = sorted(name for name in design["components"] if name.startswith("spare_"))
    if spares:
        last = spares[-1].rsplit("_", 1)[0]
        for name in [spares[0]] + [name for name in spares if name.startswith(last + "_")]:
            del design["components"][name]
        for net, members in design["nets"].items():
            design["nets"][net] = [member for member in members if member[0] in design["components"]
                                   or member[0] == "PIN"]
    for name, (master, status, x, y, orientation) in sorted(design["components"].items()):
        if master in MEMORY_COUNTS:
            design["components"][name] = (master, status, x, y, "E")
            break
    for name in sorted(design["pins"]):
        if name.startswith("pix_"):
            layer, x, y = design["pins"][name]
            design["pins"][name] = (layer, x, design["die"][3])
            break
    east = sorted((y, name) for name, (layer, x, y) in design["pins"].items()
                  if x is not None and abs(x - design["die"][2]) < design["dbu"])
    if len(east) >= 2:
        (_, first), (_, second) = east[:2]
        design["pins"][first], design["pins"][second] = design["pins"][second], design["pins"][first]
    south = sorted((x, name) for name, (layer, x, y) in design["pins"].items()
                   if y is not None and abs(y - design["die"][1]) < design["dbu"])
    if south:
        name = south[0][1]
        layer, x, y = design["pins"][name]
        design["pins"][name] = ("M3" if layer != "M3" else "M5", x, y)
    for name in design.get("pin_shapes", {}):
        box, use = design["pin_shapes"][name]
        if unescape(name) == "clk_core" and box:
            design["pin_shapes"][name] = ((box[0] * 25, box[1], box[2] * 25, box[3]), use)
        if unescape(name) == "rec_ready":
            design["directions"][name] = "OUTPUT"
    die = floorplan["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / floorplan["dbu"] ** 2
    cut = 0.0
    for name, (master, *_) in sorted(floorplan["components"].items()):
        if cut >= 0.004 * die_area:
            break
        if master in MEMORY_COUNTS or master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        cut += width * height
        del floorplan["components"][name]


PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_SPREAD = 15.0  # um from a cluster's planned center that legalization may move one of its cells


def read_risks(path):
    """Cluster count of each risk group in the settings."""
    text = open(path).read()
    block = re.search(r"set\s+spare_risks\s*\{(.*?)\n\}", text, re.S)
    return {name: int(count) for name, count in re.findall(r"^\s*(\w+)\s+(\d+)\s+\{", block.group(1), re.M)} \
        if block else {}


def read_clusters(path):
    clusters = {}
    for line in open(path):
        words = line.split()
        if words:
            clusters[words[0]] = (float(words[1]), float(words[2]), " ".join(words[3:]))
    return clusters


def spare_usage(placed, spares, net_of_pin, driver):
    """Spares that a fix has used: one with an output that drives a load or an input off its cluster's tie cells."""
    pins_of = defaultdict(list)
    for (component, pin), net in net_of_pin.items():
        if component in spares:
            pins_of[component].append((pin, net))
    used = set()
    for name in spares:
        cluster = name.rsplit("_", 1)[0]
        if placed["components"][name][0].startswith("TIE"):
            continue
        for pin, net in pins_of[name]:
            source = driver(net)
            if source is not None and source[0] == name:
                if any(member[0] != name for member in placed["nets"][net]):
                    used.add(name)
            elif source is None or not source[0].startswith(cluster + "_tie"):
                used.add(name)
    return used, pins_of


def check_spares(placed, settings, clusters, spares, used, pins_of, chained, driver, checker):
    """Every planned cluster holds the whole mix near its planned center. An unused spare is tied low by its own
    cluster, its outputs open and off the chains; a used one drives a load, and a used scan flop is on a chain. No
    logic cell lies farther from a cluster than the plan allows."""
    words = settings["spare_mix"].split()
    mix = dict(zip(words[0::2], words[1::2]))
    flavour = settings["spare_flavour"]
    dbu = placed["dbu"]
    members = defaultdict(dict)
    for name in spares:
        match = re.fullmatch(r"(spare_c\d+)_(\w+)", name)
        checker.expect(match is not None, f"spare {name} has no cluster in its name")
        if match:
            members[match.group(1)][match.group(2)] = name
    checker.expect(set(members) <= set(clusters), f"spares of unplanned clusters {sorted(set(members) - set(clusters))}")
    risks = read_risks(settings["__path__"])
    for group, count in risks.items():
        planned = sum(1 for _, _, reason in clusters.values() if reason.split()[0] == group)
        checker.expect(planned == count, f"risk group {group} has {planned} clusters, the settings ask for {count}")
    centers = []
    for cluster in sorted(clusters):
        planned_x, planned_y, reason = clusters[cluster]
        cells = members.get(cluster, {})
        missing = sorted(set(mix) - set(cells))
        checker.expect(not missing, f"cluster {cluster} ({reason}) lacks {' '.join(missing) or 'nothing'}")
        positions = []
        for kind, name in cells.items():
            master, status, x, y, _ = placed["components"][name]
            checker.expect(kind in mix and master == f"{mix[kind]}_ASAP7_75t_{flavour}",
                           f"{name} is {master}, not {mix.get(kind)}")
            checker.expect(status in ("PLACED", "FIXED"), f"{name} is not placed")
            offset = ((x / dbu - planned_x) ** 2 + (y / dbu - planned_y) ** 2) ** 0.5
            checker.expect(offset <= SPARE_SPREAD, f"{name} stands {offset:.1f} um from its cluster's planned center")
            positions.append((x, y))
            if master.startswith("TIE"):
                continue
            if name in used:
                outputs = [pin for pin, net in pins_of[name] if (source := driver(net)) is not None and source[0] == name
                           and any(member[0] != name for member in placed["nets"][net])]
                checker.expect(bool(outputs), f"used spare {name} drives nothing")
                if master.startswith("SDFH"):
                    checker.expect(name in chained, f"used spare scan flop {name} is on no chain")
                continue
            checker.expect(name not in chained, f"unused spare flop {name} is on a scan chain")
            for pin, net in pins_of[name]:
                source = driver(net)
                if source is not None and source[0] == name:
                    continue
                tied = source is not None and source[0].startswith(cluster + "_tie")
                checker.expect(tied, f"input {name}/{pin} of an unused spare is not tied by its cluster")
        if positions:
            centers.append((sum(x for x, _ in positions) / len(positions), sum(y for _, y in positions) / len(positions)))
    reach = float(settings["spare_reach"]) * dbu
    farthest = 0.0
    for name, (master, status, x, y, _) in placed["components"].items():
        if status is None or name in spares or PHYSICAL.match(master) or master in MEMORY_COUNTS:
            continue
        nearest = min((abs(x - cx) ** 2 + abs(y - cy) ** 2) ** 0.5 for cx, cy in centers) if centers else float("inf")
        farthest = max(farthest, nearest)
    checker.expect(farthest <= reach, f"logic lies {farthest / dbu:.1f} um from the nearest spare cluster, "
                                      f"more than {reach / dbu:.1f}")
    by_cluster = defaultdict(list)
    for name in used:
        by_cluster[name.rsplit("_", 1)[0]].append(name.rsplit("_", 1)[1])
    print(f"spares: {len(members)} of {len(clusters)} clusters, {len(spares)} cells, {len(used)} used, "
          f"farthest logic {farthest / dbu:.1f} um from a cluster")
    for cluster in sorted(by_cluster):
        print(f"spares used in {cluster} ({clusters[cluster][2]}): {' '.join(sorted(by_cluster[cluster]))}")


def check(floorplan, placed, settings, sizes, outputs, checker, clusters=None, reference=None, same_pins=None):
    dbu = placed["dbu"]
    margin = float(settings["core_margin"]) * dbu
    halo = float(settings["macro_halo"]) * dbu
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    tolerance = 0.05 * dbu

    # UTILIZATION AT THE FLOORPLAN
    used = 0.0
    for master, *_ in floorplan["components"].values():
        width, height = sizes[master]
        used += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    target = 100 * float(settings["core_utilization"])
    utilization = 100 * used / core_area
    if "utilization_below" in settings:
        floor = target - float(settings["utilization_below"])
        above = float(settings.get("utilization_above", 1.0))
        checker.expect(floor <= utilization <= target + above,
                       f"utilization at the floorplan is {utilization:.2f}%, target {target:.2f}%, "
                       f"at least {floor:.2f}% and at most {above:g} point over")
    else:
        checker.expect(abs(utilization - target) <= 1.0,
                       f"utilization at the floorplan is {utilization:.2f}%, target {target:.0f}% within 1 point")
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    aspect = float(settings["core_aspect"])
    checker.expect(abs(width / height - aspect) <= 0.02, f"core is {width:.1f} x {height:.1f} um, not {aspect}:1")

    # MEMORIES
    macros = {}
    for name, (master, status, x, y, orientation) in placed["components"].items():
        if master in MEMORY_COUNTS:
            w, h = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros[name] = (master, orientation, (x, y, x + w * dbu, y + h * dbu), status)
    counts = defaultdict(int)
    for master, *_ in macros.values():
        counts[master] += 1
    checker.expect(dict(counts) == MEMORY_COUNTS, f"memories {dict(counts)}, expected {MEMORY_COUNTS}")
    for name, (master, orientation, box, status) in macros.items():
        checker.expect(status in ("FIXED", "FIRM"), f"{unescape(name)} is not fixed")
        checker.expect(orientation in ORIENTATIONS, f"{unescape(name)} has orientation {orientation}")
        inside = box[0] >= core[0] - 1 and box[1] >= core[1] - 1 and box[2] <= core[2] + 1 and box[3] <= core[3] + 1
        checker.expect(inside, f"{unescape(name)} leaves the core")
        for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                          ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            checker.expect(gap <= tolerance or gap >= halo - 1,
                           f"{unescape(name)} stands {gap / dbu:.3f} um off the {side} core edge, neither flush nor clear")
        if orientation in PIN_EDGE:
            edge = PIN_EDGE[orientation]
            gap = box[0] - core[0] if edge == "west" else core[2] - box[2]
            checker.expect(gap >= halo - 1, f"{unescape(name)} faces its pins into the {edge} core edge")
        for other, (_, _, other_box, _) in macros.items():
            if other <= name:
                continue
            overlap = min(box[2], other_box[2]) - max(box[0], other_box[0]) > 1 and \
                min(box[3], other_box[3]) - max(box[1], other_box[1]) > 1
            checker.expect(not overlap, f"{unescape(name)} overlaps {unescape(other)}")

    # HALOS
    boxes = [box for _, _, box, _ in macros.values()]
    for x, y, count, step in floorplan["rows"]:
        row = (x, y, x + count * step, y + 0.27 * dbu)
        for box in boxes:
            gap_x = max(box[0] - row[2], row[0] - box[2])
            gap_y = max(box[1] - row[3], row[1] - box[3])
            checker.expect(max(gap_x, gap_y) >= halo - 1, f"row at ({x / dbu:.2f}, {y / dbu:.2f}) lies inside a halo")
    for name, (master, status, x, y, orientation) in placed["components"].items():
        if master in MEMORY_COUNTS or master not in sizes or status is None:
            continue
        w, h = sizes[master]
        cell = (x, y, x + w * dbu, y + h * dbu)
        for box in boxes:
            inside = cell[0] < box[2] + halo - 1 and cell[2] > box[0] - halo + 1 and \
                cell[1] < box[3] + halo - 1 and cell[3] > box[1] - halo + 1
            if inside:
                checker.expect(False, f"{unescape(name)} is placed inside a memory halo")

    # PINS
    for name, (layer, x, y) in placed["pins"].items():
        side = next((side for side, patterns in SIDES if matches(name, patterns)), None)
        checker.expect(side is not None, f"pin {name} has no side")
        if x is None:
            checker.expect(False, f"pin {name} is not placed")
            continue
        found = {"west": abs(x - die[0]) < tolerance * 20, "east": abs(x - die[2]) < tolerance * 20,
                 "south": abs(y - die[1]) < tolerance * 20, "north": abs(y - die[3]) < tolerance * 20}
        checker.expect(side is None or found[side], f"pin {name} is not on the {side} edge")

    # PIN ORDER
    # Along each edge the pins keep the order that they have in the reference floorplan.
    if reference is not None:
        for side, axis in (("west", 2), ("east", 2), ("south", 1)):
            def along(pins, die):
                edge = {"west": lambda x, y: abs(x - die[0]), "east": lambda x, y: abs(x - die[2]),
                        "south": lambda x, y: abs(y - die[1])}[side]
                return [name for position, name in sorted(
                    (item[axis], name) for name, item in pins.items()
                    if item[1] is not None and edge(item[1], item[2]) < tolerance * 20)]
            expected = along(reference["pins"], reference["die"])
            found = along(placed["pins"], die)
            for name in found:
                if name in reference["pins"]:
                    layer, reference_layer = placed["pins"][name][0], reference["pins"][name][0]
                    checker.expect(layer == reference_layer,
                                   f"pin {unescape(name)} is on {layer}, the reference floorplan has it on {reference_layer}")
            checker.expect(len(expected) > 0, f"the reference floorplan has no pins on the {side} edge")
            checker.expect(found == expected,
                           f"pins of the {side} edge are out of the reference order"
                           + next((f" from {unescape(a)} (reference {unescape(b)})" for a, b in zip(found, expected)
                                   if a != b), f" ({len(found)} found, {len(expected)} expected)"))

    # SAME PINS
    # A drop-in derivative keeps the die, and every pin's layer and place, of the layout that it replaces.
    if same_pins is not None:
        scale = dbu / same_pins["dbu"]
        checker.expect([value * scale for value in same_pins["die"]] == die,
                       f"die {[value / dbu for value in die]} differs from the reference's "
                       f"{[value / same_pins['dbu'] for value in same_pins['die']]}")
        checker.expect(set(placed["pins"]) == set(same_pins["pins"]),
                       f"{len(set(placed['pins']) ^ set(same_pins['pins']))} pins are not in both layouts")
        for name in sorted(set(placed["pins"]) & set(same_pins["pins"])):
            layer, x, y = placed["pins"][name]
            reference_layer, reference_x, reference_y = same_pins["pins"][name]
            checker.expect(layer == reference_layer and x is not None and reference_x is not None
                           and abs(x - reference_x * scale) < 0.5 and abs(y - reference_y * scale) < 0.5,
                           f"pin {unescape(name)} is on {layer} at {x}, {y}, the reference has it on {reference_layer} "
                           f"at {reference_x}, {reference_y}")
            box, use = placed["pin_shapes"][name]
            reference_box, reference_use = same_pins["pin_shapes"][name]
            checker.expect(box is not None and reference_box is not None
                           and all(abs(a - b * scale) < 0.5 for a, b in zip(box, reference_box)),
                           f"pin {unescape(name)} has the shape {box}, the reference {reference_box}")
            checker.expect((placed["directions"][name], use) == (same_pins["directions"][name], reference_use),
                           f"pin {unescape(name)} is {placed['directions'][name]} {use}, the reference "
                           f"{same_pins['directions'][name]} {reference_use}")
        rows = sorted((x, y, count, step) for x, y, count, step in placed["rows"])
        reference_rows = sorted((x * scale, y * scale, count, step * scale) for x, y, count, step in same_pins["rows"])
        checker.expect(rows == reference_rows, f"{len(rows)} rows differ from the reference's {len(reference_rows)} "
                       f"(core outline)")

    # LAYERS
    low, high = settings["signal_layers"].split("-")
    checker.expect((low, high) == ("M2", "M7"), f"signal layers are {settings['signal_layers']}, not M2-M7")
    levels = [int(layer[1:]) for layer, _, _ in placed["pins"].values() if layer]
    checker.expect(all(1 <= level <= 7 for level in levels), "a pin lies outside M1 to M7")

    # SCAN CHAINS
    pin_of = defaultdict(dict)
    net_of_pin = {}
    for net, members in placed["nets"].items():
        for component, pin in members:
            net_of_pin[(component, pin)] = net
    spares = {name for name in placed["components"] if name.startswith("spare_")}
    plain = {name for name, (master, *_) in placed["components"].items()
             if master.startswith("DFF") and name not in spares}
    for name in plain:
        checker.expect(re.search(r"(^|\.)stage[123](\\?\[\d+\\?\])?\$", name) is not None,
                       f"{unescape(name)} is a plain flop that is no synchronizer stage")

    def driver(net):
        """The output pin or input port that drives a net."""
        for component, pin in placed["nets"].get(net, []):
            if component == "PIN":
                if placed["directions"].get(pin) == "INPUT":
                    return ("PIN", pin)
                continue
            master = placed["components"][component][0]
            if pin in outputs.get(master, ()):
                return (component, pin)
        return None

    def clock_port(flop):
        net = net_of_pin.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            component = source[0]
            net = next((net_of_pin[(component, pin)] for pin in CLOCK_INPUTS if (component, pin) in net_of_pin), None)
        return None

    used, spare_pins = spare_usage(placed, spares, net_of_pin, driver)
    scan = {name for name, (master, *_) in placed["components"].items()
            if master.startswith("SDFH") and (name not in spares or name in used)}
    for name in scan:
        checker.expect(re.search(r"(^|\.)stage[123](\\?\[\d+\\?\])?\$", name) is None,
                       f"synchronizer stage {unescape(name)} is on a scan chain")
    loads = defaultdict(list)
    for net, members in placed["nets"].items():
        for component, pin in members:
            if component != "PIN":
                loads[net].append((component, pin))

    def reach(net):
        """Scan inputs and ports behind a net, through the buffers and inverters that repair adds."""
        flops, ports, todo, visited = [], set(), [net], set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in placed["nets"].get(current, []):
                if component == "PIN":
                    ports.add(pin)
                    continue
                master = placed["components"][component][0]
                if pin == "SI" and component in scan:
                    flops.append(component)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", master) and (component, "Y") in net_of_pin:
                    todo.append(net_of_pin[(component, "Y")])
        return flops, ports

    chains = 0
    seen = set()
    expected = int(settings["core_chains"]) + int(settings["apb_chains"])
    for index in range(expected):
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        domains = set()
        ends = False
        while net is not None:
            followers, ports = reach(net)
            if f"scan_out[{index}]" in ports and not followers:
                ends = True
                break
            checker.expect(len(followers) == 1, f"chain {index} forks or stops after {length} flops")
            if len(followers) != 1:
                break
            flop = followers[0]
            checker.expect(flop not in seen, f"chain {index} loops at {unescape(flop)}")
            if flop in seen:
                break
            seen.add(flop)
            length += 1
            domains.add(clock_port(flop))
            net = net_of_pin.get((flop, "QN"))
        checker.expect(ends and length > 0, f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        want = "pclk" if index >= int(settings["core_chains"]) else "clk_core"
        checker.expect(domains == {want}, f"chain {index} ({length} flops) is clocked by {sorted(map(str, domains))}, not {want}")
        chains += bool(ends and length)
        print(f"chain {index}: {length} flops, {want}")
    checker.expect(chains == expected, f"{chains} chains found, expected {expected}")
    checker.expect(seen == scan, f"{len(scan - seen)} scan flops are on no chain")
    if clusters is not None:
        check_spares(placed, settings, clusters, spares, used, spare_pins, seen, driver, checker)
    print(f"utilization at the floorplan {utilization:.2f}%, core {width:.2f} x {height:.2f} um, {len(macros)} memories")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with taps")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched design")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--extra-settings", nargs="+", default=[],
                        help="settings of a derivative, read after the flow's in the order given")
    parser.add_argument("--same-pins", help="routed DEF whose die and pins (layer and place) must be kept exactly")
    parser.add_argument("--pin-order", help="floorplan DEF whose order of pins along each edge must be kept")
    parser.add_argument("--spares", help="cluster list that the spare cell stage wrote")
    parser.add_argument("--corrupt", action="store_true", help="check an altered copy that must fail")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, outputs = read_lefs(platform)
    settings = read_settings(arguments.settings)
    settings["__path__"] = arguments.settings
    for extra in arguments.extra_settings:
        settings.update(read_settings(extra))
        if read_risks(extra):
            settings["__path__"] = extra
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    reference = read_def(arguments.pin_order) if arguments.pin_order else None
    same_pins = read_def(arguments.same_pins) if arguments.same_pins else None
    if arguments.corrupt:
        corrupt(placed, floorplan, sizes)

    checker = Checker()
    clusters = read_clusters(arguments.spares) if arguments.spares else None
    check(floorplan, placed, settings, sizes, outputs, checker, clusters, reference, same_pins)
    shown = checker.failures[:40] + [failure for failure in checker.failures[40:]
                                     if failure.startswith(("cluster ", "pin", "utilization"))]
    for failure in shown:
        print(f"FAIL {failure}")
    if len(checker.failures) > len(shown):
        print(f"FAIL and {len(checker.failures) - len(shown)} more")
    print(f"{checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
