#!/bin/sh
set -u
cd "$(dirname "$0")/.."
stage=${1:-3_place}
build=${BUILD:-build}
out=$build/flat/targets_bad
mkdir -p "$out"
case_dir=tests/cases/targets_bad
result=0

# expect_failures NAME "ITEMS" ENV...: the check exits 1 and fails each item
expect_failures() {
  name=$1
  items=$2
  shift 2
  env "$@" python3 scripts/check_targets.py > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 1 ]; then
    echo "FAIL  $name: expected exit 1, got $status"
    result=1
  fi
  for item in $items; do
    item=$(echo "$item" | tr '+' ' ')
    if ! grep -q "^FAIL  $item " "$out/$name.log"; then
      echo "FAIL  $name: expected FAIL on '$item'"
      result=1
    fi
  done
  echo "PASS  $name rejected: $(grep -c '^FAIL' "$out/$name.log") items failed"
}

# HAND-MADE LAYOUT
# A hold buffer in a handful of cells, half of them SLVT, a signal on M6 in the partition and on M8 at the
# top, a clock mesh on M8, 20 um between the pairs, an SRAM outside the rows, and a flat IR report whose
# partition share is 1.4%.
expect_failures hand_made "hold+buffers slvt+share layers+rach_part layers+rach_top channels partition+utilization ir+split" \
  TARGETS_PART_DEF=$case_dir/rach_part.def TARGETS_TOP_DEF=$case_dir/rach_top.def \
  TARGETS_PART_LEF=$case_dir/rach_part.lef TARGETS_IR_REPORT=$case_dir/ir_flat.rpt
if ! grep -q '^PASS  inputs ' "$out/hand_made.log"; then
  echo "FAIL  hand_made: the case was not read"
  result=1
fi

# MISSING DEF
expect_failures missing_def "inputs" \
  TARGETS_PART_DEF=$case_dir/no_such.def TARGETS_TOP_DEF=$case_dir/rach_top.def TARGETS_PART_LEF=$case_dir/rach_part.lef

# TIGHTENED LIMITS
# The current layouts against limits that they cannot meet
part_lef=$build/rach_part/rach_part.lef
[ -r "$part_lef" ] || part_lef=$build/rach_top/abstract/rach_part.lef
expect_failures tightened "hold+buffers slvt+share channels partition+utilization" \
  TARGETS_PART_DEF=$build/rach_part/$stage.def TARGETS_TOP_DEF=$build/rach_top/$stage.def TARGETS_PART_LEF=$part_lef \
  TARGETS_HOLD_SHARE=0 TARGETS_SLVT_SHARE=1 TARGETS_CHANNEL=1 TARGETS_UTILIZATION=40

if [ "$result" -eq 0 ]; then
  echo "the target check rejects every bad input as expected"
fi
exit $result
