#!/bin/sh
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/ir_flat/bad
partition=${IR_FLAT_BAD_PARTITION:-u_part_ne}
mkdir -p "$out"
result=0
for name in IR_FLAT_TOOL IR_FLAT_PART_DEF IR_FLAT_TOP_DEF IR_FLAT_PART_POWER IR_FLAT_TOP_POWER IR_FLAT_LEFS; do
  if [ -z "$(eval echo \${$name:-})" ]; then
    echo "FAIL  $name is not set; run make ir-flat-bad"
    exit 1
  fi
done

# expect_failures NAME "ITEMS" ENV...: the check exits 1, ends with its summary and fails each item, and an
# item written ITEM=TEXT must also give that text in its line (+ stands for a space)
expect_failures() {
  name=$1
  items=$2
  shift 2
  env IR_FLAT_OUT="$out/$name" IR_FLAT_DEF="$out/$name.def" IR_FLAT_TOP_POWER="$IR_FLAT_TOP_POWER" \
    IR_FLAT_PART_POWER="$IR_FLAT_PART_POWER" "$@" $IR_FLAT_TOOL scripts/ir_flat.tcl > "$out/$name.log" 2>&1
  status=$?
  missed=0
  if [ "$status" -ne 1 ] || ! grep -q '^ir flat: [0-9]* passed, [1-9][0-9]* failed' "$out/$name.log"; then
    echo "FAIL  $name: expected a summary with failures and exit 1, got $status"
    missed=1
  fi
  for entry in $items; do
    entry=$(echo "$entry" | tr '+' ' ')
    item=${entry%%=*}
    text=
    [ "$item" = "$entry" ] || text=${entry#*=}
    if ! grep "^FAIL  $item " "$out/$name.log" | grep -qF -- "$text"; then
      echo "FAIL  $name: expected FAIL on '$item'${text:+ saying '$text'}"
      missed=1
    fi
  done
  if [ "$missed" -eq 0 ]; then
    echo "PASS  $name rejected: $(grep -c '^FAIL' "$out/$name.log") items failed"
  else
    result=1
  fi
  grep -E '^(FAIL|PASS)  ' "$out/$name.log" | sed 's/^/      /'
}

# merge NAME OPTIONS...: the merged DEF of both layouts, with the merge's fault options
merge() {
  name=$1
  shift
  if ! python3 scripts/merge_supply_def.py --top "$IR_FLAT_TOP_DEF" --part "$IR_FLAT_PART_DEF" \
      $(for lef in $IR_FLAT_LEFS; do echo "--lef $lef"; done) --out "$out/$name.def" "$@" > "$out/$name.merge.log" 2>&1; then
    echo "FAIL  $name: the merge failed, see $out/$name.merge.log"
    result=1
  fi
  sed 's/^/      /' "$out/$name.merge.log"
}

# NO VIAS FROM M8 AND M9 OVER ONE PARTITION
# Over a north partition the VSS straps on M7 end inside the outline, so its VSS is cut off. The VDD straps on M7
# run out to the VDD straps on M8 that straddle its north and south edges, whose vias stay, and feed it from there.
merge no_upper_vias --drop-vias "$partition:V7,V8"
expect_failures no_upper_vias "VDD+block VDD+top+share VSS+grid=cut+off:+$partition+("

# NO VIAS ONTO ONE PARTITION'S STRAPS
merge no_strap_vias --drop-vias "$partition:V5"
expect_failures no_strap_vias "VDD+grid=cut+off:+$partition+( VSS+grid=cut+off:+$partition+("

# MISSING POWER TABLE
expect_failures missing_power "inputs" IR_FLAT_DEF="$out/no_upper_vias.def" IR_FLAT_PART_POWER="$out/no_such.tsv"

if [ "$result" -eq 0 ]; then
  echo "the flat IR check rejects every bad input as expected"
fi
exit $result
