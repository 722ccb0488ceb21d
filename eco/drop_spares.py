"""Drops the spare cells that no fix has used from a copy of a flat netlist, with the tie cells that only they load,
and gives the spare flops that a fix used the names of their registers in the RTL.

An unused spare drives nothing, so it cannot change any port or register of the design. Left in, its flip-flops are
registers without a partner in the RTL, which the equivalence search spends its budget on. A used spare flop keeps
its spare name in the layout; the fix round lists the register that each one stands for, so that the proof pairs
it by name as it pairs every other register.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import Netlist, output_pin  # noqa: E402


def read_names(path):
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            names[words[0]] = words[1]
        elif words:
            sys.exit(f"{path}: cannot read '{line.strip()}'")
    return names


def main():
    source, target = sys.argv[1:3]
    names = read_names(sys.argv[3]) if len(sys.argv) > 3 else {}
    netlist = Netlist(source)
    spares = [instance for instance in netlist.instances if instance.name.startswith("spare_c")]
    if not spares:
        sys.exit(f"no spare cell in {source}")

    def loads_of(instance):
        found = []
        for pin, net in instance.pins.items():
            if output_pin(instance.cell, pin):
                found += [load for load in netlist.loads.get(netlist.canonical(net), []) if load[0] is not instance]
        return found

    unused = {instance.name for instance in spares
              if not instance.cell.startswith("TIE") and not loads_of(instance)}
    for instance in spares:
        if instance.cell.startswith("TIE") and all(load[0].name in unused for load in loads_of(instance)):
            unused.add(instance.name)
    used = sorted(instance.name for instance in spares if instance.name not in unused)

    missing = sorted(set(names) - set(used))
    if missing:
        sys.exit(f"the names list spares that are not used flops in {source}: {' '.join(missing)}")
    text = open(source).read()
    kept = []
    dropped = 0
    renamed = 0
    for statement in re.split(r"(?<=;)", text):
        match = re.match(r"(\s*\w+\s+)\\?(\S+)(\s*\()", statement)
        if match and match.group(2) in unused:
            dropped += 1
            continue
        if match and match.group(2) in names:
            statement = match.group(1) + "\\" + names[match.group(2)] + " " + match.group(3) + statement[match.end():]
            renamed += 1
        kept.append(statement)
    if dropped != len(unused) or renamed != len(names):
        sys.exit(f"found {dropped} of the {len(unused)} unused spares and {renamed} of the {len(names)} named ones "
                 f"in the text of {source}")
    open(target, "w").write("".join(kept))
    print(f"{dropped} unused spare cells dropped, {len(used)} used kept: {' '.join(used) or 'none'}")
    for spare, register in sorted(names.items()):
        print(f"{spare} stands for {register}")


if __name__ == "__main__":
    main()
