"""Endpoints that shift newly times, from flow/shift_listing.tcl's listings with the corrected and with release 1.1's
shift constraints at one or more corners, grouped by launching and capturing clock root.

Usage: shift_listing.py ROOTS.tsv CORNER NEW.tsv OLD.tsv [CORNER NEW.tsv OLD.tsv ...]
Prints RST tables. It fails on a listing without its header, a row it cannot read, or a corner without endpoints.
"""
import csv
import sys


def read_roots(path):
    roots = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                sys.exit(f"FAIL: unreadable root line in {path}: {line!r}")
            roots[fields[0]] = fields[1]
            roots[fields[0].rsplit("/", 1)[0]] = fields[1]
    if not roots:
        sys.exit(f"FAIL: no roots in {path}")
    return roots


def read_listing(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["check", "endpoint", "endpoint_kind", "startpoint", "capture_pin", "slack_ps"]
        if reader.fieldnames != expected:
            sys.exit(f"FAIL: {path} has header {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                sys.exit(f"FAIL: unreadable slack in {path}: {row}")
            if row["check"] not in ("setup", "hold"):
                sys.exit(f"FAIL: unknown check in {path}: {row}")
            rows[(row["check"], row["endpoint"])] = row
    if not rows:
        sys.exit(f"FAIL: no endpoints in {path}")
    return rows


def root_of(pin, roots, port_name):
    """The clock root of the register or clock gate that owns pin (a start or capture pin), or port_name for a port"""
    if pin == "-" or "/" not in pin:
        return port_name
    if pin in roots:
        return roots[pin]
    instance = pin.rsplit("/", 1)[0]
    if instance in roots:
        return roots[instance]
    sys.exit(f"FAIL: no clock root known for {pin}")


def category(kind):
    if kind.startswith("gate_"):
        return "gating"
    if kind == "output":
        return "output"
    return "data"


def worst(values):
    return f"{min(values):.2f}" if values else "-"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main(argv):
    if len(argv) < 5 or (len(argv) - 2) % 3:
        sys.exit(__doc__)
    roots = read_roots(argv[1])
    summary = []
    for index in range(2, len(argv), 3):
        corner, new_path, old_path = argv[index:index + 3]
        new, old = read_listing(new_path), read_listing(old_path)
        groups = {}
        for key, row in new.items():
            launch = root_of(row["startpoint"], roots, "input port")
            # An output's capture pin is the budget's reference pin, not a register of its own
            capture = "output port" if row["endpoint_kind"] == "output" else root_of(row["capture_pin"], roots, "-")
            group = groups.setdefault((launch, capture), {"new": set(), "all": set(), "slack": {}})
            group["all"].add(row["endpoint"])
            fresh = key not in old
            if fresh:
                group["new"].add(row["endpoint"])
            bucket = (row["check"], category(row["endpoint_kind"]), fresh)
            group["slack"].setdefault(bucket, []).append(row["slack_ps"])
        lines = []
        for (launch, capture), group in sorted(groups.items()):
            slack = group["slack"]
            lines.append([launch, capture, len(group["all"]), len(group["new"]),
                          worst(slack.get(("setup", "data", True), []) + slack.get(("setup", "output", True), [])),
                          worst(slack.get(("hold", "data", True), []) + slack.get(("hold", "output", True), [])),
                          worst(slack.get(("setup", "gating", True), [])),
                          worst(slack.get(("hold", "gating", True), [])),
                          worst([value for (check, kind, _), values in slack.items() if check == "setup" for value in values]),
                          worst([value for (check, kind, _), values in slack.items() if check == "hold" for value in values])])
        print(f"Shift at {corner}: worst path into each endpoint, grouped by the worst path's launching and capturing "
              "clock root (ps; new = not timed with release 1.1's shift constraints)\n")
        print(table(["launch", "capture", "endpoints", "new", "new setup", "new hold", "new gating setup",
                     "new gating hold", "all setup", "all hold"], lines))
        print()
        scan = []
        for name in sorted({row["endpoint"] for row in new.values() if row["endpoint"].startswith("scan_out")} |
                           {row["startpoint"] for row in new.values() if row["startpoint"].startswith("scan_in")},
                           key=lambda text: (text.split("[")[0], int(text.split("[")[1].rstrip("]")))):
            cells = [name]
            for listing in (old, new):
                for check in ("setup", "hold"):
                    values = [row["slack_ps"] for key, row in listing.items() if key[0] == check and
                              (row["endpoint"] == name or row["startpoint"] == name)]
                    cells.append(worst(values) if values else "untimed")
            scan.append(cells)
        print(f"Scan ports at {corner}: worst slack of the paths from each scan input and into each scan output (ps)\n")
        print(table(["port", "1.1 setup", "1.1 hold", "1.2 setup", "1.2 hold"], scan))
        print()
        for check in ("setup", "hold"):
            before = [row["slack_ps"] for key, row in old.items() if key[0] == check]
            after = [row["slack_ps"] for key, row in new.items() if key[0] == check]
            misses = sum(value < 0 for value in after)
            summary.append([corner, check, len(before), worst(before), len(after), worst(after), misses])
    print("Before and after: endpoints timed and worst slack (ps)\n")
    print(table(["corner", "check", "1.1 endpoints", "1.1 worst", "1.2 endpoints", "1.2 worst", "1.2 misses"], summary))
    if any(row[-1] for row in summary):
        print("\nSHIFT LISTING: misses found")
    else:
        print("\nSHIFT LISTING: no miss")


if __name__ == "__main__":
    main(sys.argv)
