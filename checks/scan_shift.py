"""Traces the scan chains of the stitched netlist and shifts a pattern through each of them in simulation."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

CHAINS = 8
EXTRA_BITS = 256  # pattern bits seen at scan_out on top of the chain's own length

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\d+|CKINVDCx\d+)_ASAP7_75t_(L|R|SL)$")


class ChainError(Exception):
    pass


# TRACING
def next_stage(netlist, net, scan_outs):
    """Follows a net through buffers and inverters to the scan inputs and scan outputs that it reaches."""
    reached = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outs:
            reached.append(("port", scan_outs[net], inversions))
        for instance, pin in netlist.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                reached.append(("flop", instance, inversions))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = instance.pins.get("Y")
                if output is None:
                    raise ChainError(f"{instance.name} ({instance.cell}) has no output on the chain")
                inverting = 1 if INVERTER.match(instance.cell) else 0
                frontier.append((netlist.canonical(output), inversions + inverting))
    return reached


def trace(netlist):
    scan_outs = {}
    for bit in range(CHAINS):
        port = f"scan_out[{bit}]"
        if port not in netlist.ports:
            raise ChainError(f"the netlist has no port {port}")
        scan_outs[netlist.canonical(port)] = bit

    chains = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            raise ChainError(f"the netlist has no port {port}")
        net = netlist.canonical(port)
        flops = []
        inversions = 0
        visited = set()
        while True:
            reached = next_stage(netlist, net, scan_outs)
            where = flops[-1].name if flops else port
            if not reached:
                raise ChainError(f"chain {index} ends after {where} without reaching a scan output")
            if len(reached) > 1:
                names = [item[1].name if item[0] == "flop" else f"scan_out[{item[1]}]" for item in reached]
                raise ChainError(f"chain {index} forks after {where} into {', '.join(names[:4])}")
            kind, target, path_inversions = reached[0]
            inversions += path_inversions
            if kind == "port":
                if target != index:
                    raise ChainError(f"chain {index} from {port} ends at scan_out[{target}]")
                break
            if target.name in visited:
                raise ChainError(f"chain {index} loops at {target.name}")
            visited.add(target.name)
            flops.append(target)
            inversions += 1  # the scan flop shows its state on QN
            output = target.pins.get("QN")
            if output is None:
                raise ChainError(f"chain {index} stops at {target.name}, whose QN is open")
            net = netlist.canonical(output)
        if not flops:
            raise ChainError(f"chain {index} holds no flop")
        chains.append({"flops": flops, "invert": inversions % 2})
    return chains


def held_spare(netlist, instance):
    """A spare flop that no fix has used: its clock pin is still on a tie cell."""
    if not instance.name.startswith("spare_"):
        return False
    net = netlist.canonical(instance.pins.get("CLK", ""))
    drivers = netlist.drivers.get(net, [])
    return len(drivers) == 1 and drivers[0][0].cell.startswith("TIELO")


def off_chain(netlist, chains):
    on_chain = {flop.name for chain in chains for flop in chain["flops"]}
    return [instance.name for instance in netlist.instances
            if SCAN_FLOP.match(instance.cell) and instance.name not in on_chain and not held_spare(netlist, instance)]


# BAD INPUT
def corrupt(source, target, victim):
    """Copies the netlist with the scan enable of one flop tied low."""
    with open(source) as handle:
        text = handle.read()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else victim
    start = text.find(" " + escaped + " ")
    if start < 0:
        raise ChainError(f"cannot find {victim} in {source}")
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", statement)
    if count != 1:
        raise ChainError(f"{victim} has no single SE connection")
    with open(target, "w") as handle:
        handle.write(text[:start] + changed + text[end:])


# BENCH
def write_package(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Written by checks/scan_shift.py from the traced netlist.\n")
        handle.write("package scan_chains;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int EXTRA_BITS = {EXTRA_BITS};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write("endpackage\n")


def simulate(args, netlist_path, package_path):
    files = [args.cells, *args.macros, netlist_path, package_path, args.bench]
    command = shlex.split(args.simulate) + files
    log_path = os.path.join(args.out, "simulation.log")
    print("SHIFT running", " ".join(shlex.quote(part) for part in command))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ChainError(f"the simulation did not run to its end: {error}")
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    return result.returncode, lines, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--cells", required=True, help="simulation library of the kit's cells")
    parser.add_argument("--macros", nargs="+", required=True, help="memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line up to its file list, top included")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--corrupt", action="store_true",
                        help="tie one flop's scan enable low in a copy of the netlist and check that")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        netlist_path = args.netlist
        netlist = Netlist(netlist_path)
        chains = trace(netlist)
        if args.corrupt:
            flops = chains[0]["flops"]
            victim = flops[len(flops) // 2].name
            netlist_path = os.path.join(args.out, "corrupt.v")
            corrupt(args.netlist, netlist_path, victim)
            print(f"SHIFT bad input: scan enable of {victim} in chain 0 tied low in {netlist_path}")
            netlist = Netlist(netlist_path)
            chains = trace(netlist)

        for index, chain in enumerate(chains):
            flops = chain["flops"]
            print(f"SHIFT chain {index}: {len(flops)} flops, {'inverting' if chain['invert'] else 'non-inverting'}, "
                  f"{flops[0].name} to {flops[-1].name}")
        spares = sum(1 for instance in netlist.instances if SCAN_FLOP.match(instance.cell) and held_spare(netlist, instance))
        print(f"SHIFT {spares} unused spare scan flops stay off the chains")
        loose = off_chain(netlist, chains)
        if loose:
            raise ChainError(f"{len(loose)} scan flops are on no chain, for example {', '.join(loose[:3])}")

        package_path = os.path.join(args.out, "scan_chains.sv")
        write_package(package_path, chains)
        code, lines, log_path = simulate(args, netlist_path, package_path)
    except (NetlistError, ChainError) as error:
        print(f"SHIFT FAIL {error}")
        return 1

    passed = [line for line in lines if re.match(r"^SHIFT chain \d+ passed", line)]
    failed = [line for line in lines if line.startswith("SHIFT chain") and "passed" not in line]
    for line in lines:
        if line.startswith("SHIFT"):
            print(line)
    if code != 0 or failed or len(passed) != len(chains) or "SHIFT DONE" not in lines:
        print(f"SHIFT FAIL simulation exit {code}, {len(passed)} of {len(chains)} chains passed (log {log_path})")
        for line in lines[-10:]:
            print("  " + line)
        return 1
    print(f"SHIFT PASS {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
