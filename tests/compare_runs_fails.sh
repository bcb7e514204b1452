#!/bin/sh
# The run comparison must pass two runs whose files differ only in the dates that tools stamp into them, and fail
# when a GDS coordinate, a SPEF value or a file differs or is missing. The runs are small files made here; every
# database is the same on both sides, so no DEF is written.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 - "$work" <<'PY'
import os, struct, sys
work = sys.argv[1]
def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload
def gds(year, x):
    date = struct.pack(">12h", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
    return (record(0x0002, struct.pack(">h", 600)) + record(0x0102, date) + record(0x0206, b"LIB\0") +
            record(0x0305, struct.pack(">2d", 0.001, 1e-9)) + record(0x0502, date) + record(0x0606, b"TOP\0") +
            record(0x0800) + record(0x0D02, struct.pack(">h", 1)) + record(0x0E02, struct.pack(">h", 0)) +
            record(0x1003, struct.pack(">10i", 0, 0, x, 0, x, 10, 0, 10, 0, 0)) + record(0x1100) + record(0x0700) +
            record(0x0400))
def spef(date, value):
    return f'*SPEF "IEEE 1481-1998"\n*DATE "{date}"\n*D_NET n1 {value}\n*END\n'.encode()
for run, variant, year, spef_date in (("a", "r1", 2025, "Mon"), ("good", "r2", 2026, "Tue"),
                                      ("bad", "r3", 2026, "Tue")):
    for suffix in ("", "e", "f", "g"):
        folder = os.path.join(work, run, variant + suffix)
        os.makedirs(folder, exist_ok=True)
        for name in ("1_2_yosys.v", "3_place.odb", "4_cts.odb", "5_1_grt.odb", "5_route.odb", "6_final.odb",
                     "6_final.def", "6_final.v"):
            open(os.path.join(folder, name), "wb").write(f"{name}\n".encode())
        bad = run == "bad" and suffix == "g"
        open(os.path.join(folder, "6_final.gds"), "wb").write(gds(year, 20 if bad else 10))
        open(os.path.join(folder, "6_final.spef"), "wb").write(spef(spef_date, "0.2" if bad else "0.1"))
os.remove(os.path.join(work, "bad", "r3f", "6_final.v"))
PY
python3 flow/compare_runs.py "$work/a" r1 "$work/good" r2 --work="$work/cmp" >"$work/good.txt"
good=$?
python3 flow/compare_runs.py "$work/a" r1 "$work/bad" r3 --work="$work/cmp" >"$work/bad.txt"
bad=$?
cat "$work/bad.txt"
if [ "$good" -eq 0 ] && grep -q "^g 6_final.gds.*same content (GDS without record dates)" "$work/good.txt" &&
   grep -q "^g 6_final.spef.*same content (SPEF without \*DATE)" "$work/good.txt" && [ "$bad" -ne 0 ] &&
   grep -q "^g 6_final.gds.*DIFFERENT content" "$work/bad.txt" && grep -q "^g 6_final.spef.*DIFFERENT content" "$work/bad.txt" &&
   grep -q "^f 6_final.v.*FAIL" "$work/bad.txt" && grep -q "^COMPARE RUNS FAIL: 3 files" "$work/bad.txt"; then
  echo "PASS compare_runs.py passed dates alone and failed a moved shape, a changed value and a missing file"
  exit 0
fi
echo "FAIL compare_runs.py (dates only: exit $good; bad run: exit $bad)"
cat "$work/good.txt"
exit 1
