#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=${BUILD:-build}/checks/stage_summary_bad
rm -rf "$out"
mkdir -p "$out"
result=0

# Misses in the groups reg_clk (hold) and path delay (setup) only, while clk keeps slack at both corners
# The stage reports use the layout tool's commands, so the make include names the tool
if [ -z "${LAYOUT_TOOL:-}" ]; then
  echo "FAIL  stage summary: LAYOUT_TOOL is not set"
  exit 1
fi
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} BUILD_DIR=$out PNR_THREADS=1 \
  "$LAYOUT_TOOL" -exit -no_splash tests/stage_summary_bad.tcl > "$out/summary.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -r "$out/reports/route_summary.rpt" ]; then
  echo "FAIL  stage summary: exit $status, see $out/summary.log"
  exit 1
fi
log=$(python3 scripts/check_route.py rach_part "$out/reports/route_summary.rpt" tests/cases/stage_slack_bad/pending)
status=$?
echo "$log"
[ "$status" -eq 1 ] || { echo "expected exit 1, got $status"; result=1; }
for item in setup hold; do
  echo "$log" | grep -q "^FAIL  rach_part $item -" || { echo "expected FAIL on $item"; result=1; }
done
[ "$result" -eq 0 ] && echo "route gate rejects misses outside the group clk as expected"
exit $result
