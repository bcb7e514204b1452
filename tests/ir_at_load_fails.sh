#!/bin/sh
# The drop-at-load check must reject a run whose VDD drop, scaled to the stated load, is over 3%, and a run folder
# without its instance powers
source_dir=${1:-build/signoff/full}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/high/power" "$work/high/bench" "$work/bare/bench"
cp "$source_dir/power/instances.tsv" "$work/high/power/" || exit 1
cp "$source_dir"/bench/run.test=workload*.log "$work/high/bench/" || exit 1
cp "$source_dir"/bench/run.test=workload*.log "$work/bare/bench/" || exit 1
python3 - "$source_dir/report.json" "$work/high/report.json" <<'PY' || exit 1
import json, re, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^\s*[0-9.]+ %", "2.9 %", item["text"])
json.dump(report, open(sys.argv[2], "w"))
PY
cp "$source_dir/report.json" "$work/bare/report.json"

status=0
if python3 flow/ir_at_load.py "$work/high" >"$work/high.log" 2>&1; then
  echo "FAIL ir_at_load.py passed a 2.9% drop"; status=1
elif ! grep -q "^VDD: 2.900% measured.*MISS" "$work/high.log"; then
  cat "$work/high.log"; echo "FAIL ir_at_load.py failed a 2.9% drop for another reason"; status=1
else
  echo "PASS ir_at_load.py rejected a 2.9% drop"
fi
if python3 flow/ir_at_load.py "$work/bare" >"$work/bare.log" 2>&1; then
  echo "FAIL ir_at_load.py passed without instance powers"; status=1
elif ! grep -q "instances.tsv does not exist" "$work/bare.log"; then
  cat "$work/bare.log"; echo "FAIL ir_at_load.py failed without instance powers for another reason"; status=1
else
  echo "PASS ir_at_load.py rejected a run without instance powers"
fi
exit $status
