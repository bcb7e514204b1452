"""Before and after table of the lock ECO's timing, every mode at SS and FF, from eco/lock/timing_dump.tcl.

Usage: timing_compare.py BEFORE_DIR AFTER_DIR [--setup-guard PS] [--hold-guard PS]
Each folder holds MODE_CORNER.tsv (endpoint, setup slack, hold slack in ps). The table gives the worst slacks; the
list gives every endpoint that the ECO made worse and that now lies under the guard, and every new endpoint under
it. It fails on a missing or unreadable dump, an empty one, or a negative slack after the ECO.
"""
import argparse
import math
import sys

MODES = ("func", "mbist", "capture", "shift")
CORNERS = ("ss", "ff")


def read(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise SystemExit(f"FAIL: {path} line {number} is not endpoint, setup, hold: {line!r}")
                slacks[fields[0]] = tuple(math.inf if v == "INF" else float(v) for v in fields[1:])
    except OSError as error:
        raise SystemExit(f"FAIL: {error}")
    if not slacks:
        raise SystemExit(f"FAIL: {path} has no endpoints")
    return slacks


def worst(slacks, index):
    return min(values[index] for values in slacks.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--setup-guard", type=float, default=25.0)
    parser.add_argument("--hold-guard", type=float, default=10.0)
    arguments = parser.parse_args()

    negative = []
    rows = []
    listed = []
    for mode in MODES:
        for corner in CORNERS:
            before = read(f"{arguments.before}/{mode}_{corner}.tsv")
            after = read(f"{arguments.after}/{mode}_{corner}.tsv")
            rows.append((mode, corner, worst(before, 0), worst(after, 0), worst(before, 1), worst(after, 1),
                         len(before), len(after)))
            for index, (kind, guard) in enumerate((("setup", arguments.setup_guard), ("hold", arguments.hold_guard))):
                for endpoint, values in after.items():
                    slack = values[index]
                    if slack < 0:
                        negative.append(f"{mode} {corner} {kind} {endpoint} {slack:.2f} ps")
                    if slack >= guard:
                        continue
                    if endpoint not in before:
                        listed.append(f"  {mode:8} {corner} {kind:5} {slack:9.2f} ps (new)  {endpoint}")
                    elif slack < before[endpoint][index] - 0.05:
                        listed.append(f"  {mode:8} {corner} {kind:5} {slack:9.2f} ps (was {before[endpoint][index]:.2f})  "
                                      f"{endpoint}")

    print("mode     corner  setup before  setup after  hold before  hold after  endpoints before/after")
    for mode, corner, setup_before, setup_after, hold_before, hold_after, count_before, count_after in rows:
        print(f"{mode:8} {corner:6} {setup_before:12.2f} {setup_after:12.2f} {hold_before:12.2f} {hold_after:11.2f}"
              f"  {count_before}/{count_after}")
    print(f"endpoints made worse or new under the guards (setup {arguments.setup_guard} ps, hold "
          f"{arguments.hold_guard} ps): {len(listed)}")
    print("\n".join(listed))
    if negative:
        print("\n".join(f"NEGATIVE {line}" for line in negative))
        print("LOCK TIMING FAIL")
        sys.exit(1)
    print("LOCK TIMING PASS")


if __name__ == "__main__":
    main()
