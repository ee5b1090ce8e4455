#!/bin/sh
set -u
cd "$(dirname "$0")/.."
log=$(python3 scripts/check_route.py rach_part tests/cases/route_bad/route_summary.rpt tests/cases/route_bad/pending)
status=$?
echo "$log"
result=0
[ "$status" -eq 1 ] || { echo "expected exit 1, got $status"; result=1; }
for item in setup hold drc; do
  echo "$log" | grep -q "^FAIL  rach_part $item " || { echo "expected FAIL on $item"; result=1; }
done
# A missing summary must fail too
python3 scripts/check_route.py rach_part tests/cases/route_bad/missing.rpt tests/cases/route_bad/pending >/dev/null
[ $? -eq 1 ] || { echo "expected a missing summary to fail"; result=1; }
[ "$result" -eq 0 ] && echo "route gate rejects the bad summary as expected"
exit $result
