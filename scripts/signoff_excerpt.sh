#!/bin/bash
# Write a short excerpt of one signoff run for runs/reports: the summary
# lines of its console log and the slack, clocks, IR, levels and electrical
# items of its report.json. The excerpt's first line is the given title.
# usage: scripts/signoff_excerpt.sh TITLE OUT_FOLDER CONSOLE_LOG > runs/reports/FILE
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 title out_folder console_log" >&2
  exit 2
fi
title=$1
out=$2
log=$3
test -r "$out/report.json" || { echo "FAIL: $out/report.json is missing" >&2; exit 1; }
test -r "$log" || { echo "FAIL: $log is missing" >&2; exit 1; }
echo "$title (written by scripts/signoff_excerpt.sh)"
echo
grep -E "^signoff |^(PASS|OPEN|FAIL|N/A) |^SIGNOFF|^figures:" "$log"
grep -q "^SIGNOFF " "$log" || { echo "FAIL: $log has no SIGNOFF line" >&2; exit 1; }
echo
echo "Slack, clocks, IR, levels and electrical items from report.json:"
python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for check in ("slack", "clocks", "ir", "levels", "electrical"):
    if check not in report["checks"]:
        sys.exit(f"FAIL: report.json has no {check} check")
    for item in report["checks"][check]["items"]:
        print(check, item["name"], item["text"])
PY
