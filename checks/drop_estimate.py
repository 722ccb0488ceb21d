"""Static drop estimate per rail for planning the grid, from the placed grid, the memories' estimates and the cells'
power. It reports a figure and judges nothing: the drop target is judged on the routed layout by the sign-off."""

import argparse
import os
import re
import shlex
import subprocess
import sys

RAILS = ("VDD", "VSS")
SUPPLY = 0.7  # typical corner
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import bumps  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with the power grid")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--timer", required=True, help="command line of the open timer, up to its script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # BUMPS
    # The same feed points as the sign-off's sources, each a square of its strap's width.
    try:
        points = bumps.bumps(*bumps.read_def(args.def_path))
    except SystemExit as error:
        print(f"DROP FAIL no bumps: {error}")
        return 1
    for rail in RAILS:
        found = points.get(rail, [])
        if not found:
            print(f"DROP FAIL no bump on {rail}")
            return 1
        with open(os.path.join(args.out, f"{rail}.sources"), "w") as handle:
            for x, y, width in found:
                handle.write(f"{x:.3f}, {y:.3f}, {width:.3f}, {SUPPLY if rail == 'VDD' else 0.0:.3f}\n")
        print(f"DROP {rail}: {len(found) // 3} bumps, three feed points each")

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drop_estimate.tcl")
    command = shlex.split(args.timer) + [script]
    environment = dict(os.environ, OMU_DEF=args.def_path, OMU_SDC=args.sdc, OMU_OUT=args.out, OMU_SUPPLY=str(SUPPLY))
    log_path = os.path.join(args.out, "drop.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"DROP FAIL the analysis did not run to its end: {error}")
            return 1
    with open(log_path) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("DROP"):
            print(line)
    if result.returncode != 0 or "DROP ANALYSED" not in text:
        print(f"DROP FAIL the analysis ended with exit {result.returncode} (log {log_path})")
        for line in text.splitlines()[-8:]:
            print("  " + line)
        return 1

    # POWER
    # The memories' figure is the timer's own plus the specification's estimate, and stands apart from the cells.
    cell_mw = 0.0
    for group in ("Sequential", "Combinational", "Clock"):
        row = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not row:
            print(f"DROP FAIL no {group} row in the power report (log {log_path})")
            return 1
        cell_mw += 1000.0 * float(row.group(1))
    memories = re.search(r"^DROP memories: (\d+), ([0-9.]+) mW", text, re.M)
    if not memories:
        print(f"DROP FAIL no memory power in the log {log_path}")
        return 1
    memory_mw = float(memories.group(2))
    print(f"DROP power: cells {cell_mw:.1f} mW from the timer, memories {memory_mw:.1f} mW from the timer and the "
          f"specification, total {cell_mw + memory_mw:.1f} mW")

    # DROP PER RAIL
    reports = re.findall(r"Net\s*:\s*(\S+).*?Supply voltage\s*:\s*(\S+) V.*?Worstcase IR drop\s*:\s*(\S+) V",
                         text, re.S)
    found = {}
    for net, supply, drop in reports:
        try:
            found[net] = (float(supply), float(drop))
        except ValueError:
            print(f"DROP FAIL unparsed figures for {net}: {supply}, {drop}")
            return 1
    worst = 0.0
    for rail in RAILS:
        if rail not in found:
            print(f"DROP FAIL no analysis report for {rail} (log {log_path})")
            return 1
        supply, drop = found[rail]
        reference = supply if supply > 0 else float(found["VDD"][0]) if "VDD" in found else 0.0
        if reference <= 0:
            print(f"DROP FAIL no supply voltage to scale the drop of {rail}")
            return 1
        percent = 100.0 * drop / reference
        worst = max(worst, percent)
        print(f"DROP {rail}: worst static drop {1000.0 * drop:.2f} mV, {percent:.2f}% of {reference:.2f} V")

    activity = re.search(r"^DROP activity: (\S+)", text, re.M)
    if not activity:
        print(f"DROP FAIL no activity in the log {log_path}")
        return 1
    print(f"DROP ESTIMATE worst rail {worst:.2f}% of the supply, vectorless, before routing: an activity of "
          f"{activity.group(1)} at every cell input, cells {cell_mw:.1f} mW from the timer at the typical corner, "
          f"memories {memory_mw:.1f} mW from the specification's estimates, bumps by their footprint on the M9 straps. "
          f"It plans the grid and judges nothing.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
