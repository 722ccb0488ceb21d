import argparse
import bisect
import os
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict

# An access set up this many pclk cycles after the core left its reset, with no reset since, ends without error.
# The bound is loose and only catches a core that stays offline.
LATE_ERROR_CYCLES = 10

MISSES = [
    ("error_effect", "error with effect"),
    ("normal_no_effect", "normal without effect"),
    ("read_data", "wrong read data"),
    ("repeated", "taken twice"),
    ("late_error", "late errors"),
    ("deadlock", "deadlocks"),
    ("unfinished", "runs not finished"),
    ("unparsed", "lines not parsed"),
]


# RECORD
class Record:
    def __init__(self):
        self.header = None
        self.setups = {}
        self.ends = {}
        self.aborted = set()
        self.starts = defaultdict(list)
        self.reads = defaultdict(list)
        self.effects = defaultdict(list)
        self.table = defaultdict(list)
        self.requests = []
        self.offline_seen = set()
        self.reset_starts = []
        self.reset_ends = []
        self.pin_falls = []
        self.pin_rises = []
        self.deadlocks = []
        self.finished = False
        self.unparsed = []


def read_record(path):
    record = Record()
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                tag = fields[0]
                if tag == "H":
                    record.header = (int(fields[1]), float(fields[2]), float(fields[3]), int(fields[4]))
                elif tag == "S":
                    record.setups[int(fields[1])] = (float(fields[2]), fields[3] == "1", fields[4] == "1",
                                                     int(fields[5]), int(fields[6], 16))
                elif tag == "E":
                    record.ends[int(fields[1])] = (float(fields[2]), fields[3] == "1", int(fields[4], 16))
                elif tag == "A":
                    record.aborted.add(int(fields[1]))
                elif tag == "Q":
                    record.requests.append((float(fields[2]), int(fields[1])))
                elif tag == "V":
                    record.offline_seen.add(float(fields[1]))
                elif tag == "C":
                    record.starts[int(fields[1])].append(float(fields[2]))
                elif tag == "R":
                    record.reads[int(fields[1])].append((float(fields[2]), int(fields[3], 16)))
                elif tag == "W":
                    record.effects[int(fields[1])].append(float(fields[2]))
                elif tag == "T":
                    record.table[int(fields[1])].append(float(fields[2]))
                elif tag == "Z":
                    record.reset_starts.append(float(fields[1]))
                elif tag == "Y":
                    record.reset_ends.append(float(fields[1]))
                elif tag == "RF":
                    record.pin_falls.append(float(fields[1]))
                elif tag == "RR":
                    record.pin_rises.append(float(fields[1]))
                elif tag == "PF":
                    float(fields[1])
                elif tag == "D":
                    record.deadlocks.append((int(fields[1]), float(fields[2])))
                elif tag == "END":
                    float(fields[1])
                    record.finished = True
                else:
                    raise ValueError(tag)
            except (ValueError, IndexError):
                record.unparsed.append(f"{number}: {line.strip()}")
    return record


# CONTRACT
def judge(record, misses, counts, simulated=True):
    """Judges one run. Misses are appended as text and the figures added to counts."""
    if record.header is None:
        misses.append(("unparsed", "no header line"))
        return
    seed, core_period, apb_period, resets = record.header
    for line in record.unparsed[:3]:
        misses.append(("unparsed", line))
    counts["unparsed"] += len(record.unparsed)
    if simulated and not record.finished and not record.deadlocks:
        misses.append(("unfinished", f"seed {seed} has no end line"))
        counts["unfinished"] += 1
    for access, when in record.deadlocks:
        misses.append(("deadlock", f"seed {seed} access {access} waits for apb_pready from {when:.0f} ps"))
        counts["deadlock"] += 1

    counts["runs"] += 1
    counts["core resets"] += len(record.pin_falls)
    if len(record.pin_falls) != resets and record.finished:
        misses.append(("unfinished", f"seed {seed} made {len(record.pin_falls)} of {resets} core resets"))
        counts["unfinished"] += 1
    counts["shortest resets"] += sum(1 for fall, rise in zip(record.pin_falls, record.pin_rises)
                                     if rise - fall < 5 * core_period)
    counts["race edges"] += sum(1 for when, _ in record.requests if when in record.offline_seen)
    counts["cut"] += len(record.aborted)

    for access, (end, error, data) in sorted(record.ends.items()):
        if access not in record.setups:
            misses.append(("unparsed", f"seed {seed} access {access} ends without a setup line"))
            counts["unparsed"] += 1
            continue
        setup, core, write, word, _ = record.setups[access]
        counts["accesses"] += 1
        if not core:
            continue
        effects = sorted(record.effects[access] + record.table[access])
        starts = record.starts[access]
        where = f"seed {seed} access {access} (word {word}, {'write' if write else 'read'}, setup {setup:.0f} ps)"
        if len(starts) > 1:
            misses.append(("repeated", f"{where} started at {', '.join(f'{t:.0f}' for t in starts)} ps"))
            counts["repeated"] += 1

        if error:
            counts["errors"] += 1
            index = bisect.bisect_left(record.reset_starts, end) - 1
            reset_start = record.reset_starts[index] if index >= 0 else None
            after = [when for when in effects if reset_start is None or when > reset_start]
            if after:
                since = f"the core reset from {reset_start:.0f} ps" if reset_start is not None else "any core reset"
                misses.append(("error_effect", f"{where} ended with apb_pslverr at {end:.0f} ps, took effect at "
                                               f"{after[0]:.0f} ps after {since}"))
                counts["error_effect"] += 1
            elif record.table[access]:
                counts["kept entries"] += 1
            index = bisect.bisect_left(record.reset_ends, setup) - 1
            last_end = record.reset_ends[index] if index >= 0 else None
            newer_start = reset_start is not None and last_end is not None and reset_start > last_end
            if last_end is not None and not newer_start and setup - last_end > LATE_ERROR_CYCLES * apb_period:
                misses.append(("late_error", f"{where} ended with apb_pslverr {setup - last_end:.0f} ps after the "
                                             f"core reset ended"))
                counts["late_error"] += 1
            continue

        counts["normal"] += 1
        if not starts or (write and not effects):
            misses.append(("normal_no_effect", f"{where} ended normally at {end:.0f} ps but was not carried out"))
            counts["normal_no_effect"] += 1
        elif not write:
            reads = record.reads[access]
            if not reads or reads[-1][1] != data:
                taken = f"{reads[-1][1]:08x}" if reads else "nothing"
                misses.append(("read_data", f"{where} returned {data:08x} where the core read {taken}"))
                counts["read_data"] += 1


# RUNS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command up to and with the top's name")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", required=True, nargs="+", help="RTL and cell files, without the synchronizer")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--resets", type=int, default=2000, help="core resets in each run")
    parser.add_argument("--core-period", type=float, action="append", required=True,
                        help="ps, taken by turns over the seeds")
    parser.add_argument("--window", type=int, default=200, help="metastability window in ps")
    parser.add_argument("--skew", type=int, help="largest synchronizer input delay in ps, by default the core "
                                                 "period less the window")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    counts = Counter()
    misses = []
    begun = time.time()
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        period = args.core_period[(seed - args.first_seed) % len(args.core_period)]
        skew = args.skew if args.skew is not None else int(period) - args.window
        events = os.path.abspath(os.path.join(args.out, f"seed{seed}.events"))
        log = os.path.join(args.out, f"seed{seed}.log")
        if os.path.exists(events):
            os.remove(events)
        command = shlex.split(args.simulate) + [args.bench] + args.design + [
            f"+seed={seed}", f"+resets={args.resets}", f"+core_period={period}", f"+skew={skew}",
            f"+window={args.window}", f"+events={events}"]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
                status = result.returncode
                ending = f"exit {status}"
            except subprocess.TimeoutExpired:
                status, ending = None, f"a time-out after {args.timeout} s"
            except OSError as error:
                status, ending = None, str(error)
        if status != 0 or not os.path.exists(events):
            with open(log, errors="replace") as handle:
                tail = handle.read().splitlines()[-3:]
            misses.append(("unfinished", f"seed {seed} simulation ended with {ending} (log {log}): "
                                         + " | ".join(tail)))
            counts["unfinished"] += 1
            if not os.path.exists(events):
                continue
        before = Counter(counts)
        judge(read_record(events), misses, counts, simulated=status == 0)
        run = counts - before
        print(f"CROSSING seed {seed} core period {period} ps skew {skew} ps window {args.window} ps: "
              f"{run['core resets']} core resets, {run['accesses']} accesses, {run['normal']} normal, "
              f"{run['errors']} errors, {run['race edges']} race edges, "
              f"{sum(run[key] for key, _ in MISSES)} misses", flush=True)

    for kind, text in misses[:20]:
        print(f"CROSSING MISS {text}")
    tally = ", ".join(f"{label} {counts[key]}" for key, label in MISSES)
    figures = (f"{counts['runs']} runs, {counts['core resets']} core resets ({counts['shortest resets']} under five "
               f"clk_core cycles), {counts['accesses']} accesses ended and {counts['cut']} cut by presetn, "
               f"{counts['normal']} core accesses ended normally and {counts['errors']} with apb_pslverr, "
               f"{counts['kept entries']} kept calibration entries, {counts['race edges']} race edges, "
               f"{time.time() - begun:.0f} s")
    missed = sum(counts[key] for key, _ in MISSES)
    unreached = [name for name in ("normal", "errors", "race edges", "shortest resets") if counts[name] == 0]
    if missed or unreached or counts["runs"] != args.seeds:
        if unreached:
            print(f"CROSSING MISS the runs reached no {', no '.join(unreached)}")
        print(f"CROSSING FAIL {tally} ({figures})")
        return 1
    print(f"CROSSING PASS {tally} ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
