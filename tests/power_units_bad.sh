#!/bin/sh
# Usage: tests/power_units_bad.sh OUT_DIR NETLIST INSTANCES [POWER_UNITS_ARGS...]
# The power grouping must refuse a power table that lacks one instance's row, and a netlist with a cell that
# no library holds. The unchanged files pass first, so that each refusal comes from its planted fault.
set -u
cd "$(dirname "$0")/.."
out=$1
netlist=$2
instances=$3
shift 3
rm -rf "$out"
mkdir -p "$out"
result=0

# expect_refusal NAME MESSAGE ARGS...: the grouping exits 1 with MESSAGE in its failure line
expect_refusal() {
  name=$1
  message=$2
  shift 2
  python3 scripts/power_units.py "$@" > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 1 ] || ! grep -q "^power units: FAIL, .*$message" "$out/$name.log"; then
    echo "FAIL  $name: expected a refusal with '$message', got exit $status ($out/$name.log)"
    result=1
    return
  fi
  echo "PASS  $name refused: $(grep '^power units: FAIL' "$out/$name.log")"
}

# UNCHANGED FILES
python3 scripts/power_units.py --netlist "$netlist" --instances "$instances" "$@" > "$out/unchanged.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL  unchanged: the files as written fail ($out/unchanged.log)"
  tail -1 "$out/unchanged.log"
  exit 1
fi
echo "PASS  unchanged: $(tail -1 "$out/unchanged.log")"

# ROW TAKEN OUT
# The first register's row leaves the power table
register=$(awk -F'\t' 'NR > 1 && $2 ~ /^SDFH/ { print $1; exit }' "$instances")
awk -F'\t' -v name="$register" '$1 != name' "$instances" > "$out/row_missing.tsv"
expect_refusal row_missing "have no power row" --netlist "$netlist" --instances "$out/row_missing.tsv" "$@"

# UNKNOWN CELL
# The first SDFHx1_ASAP7_75t_R becomes a cell that no library holds, in the netlist and in its power row
line=$(grep -m 1 -n '^ SDFHx1_ASAP7_75t_R ' "$netlist" | cut -d: -f1)
name=$(sed -n "${line}p" "$netlist" | awk '{ print $2 }' | sed 's/^\\//')
sed "${line}s/^ SDFHx1_ASAP7_75t_R / SDFHx9_ASAP7_75t_R /" "$netlist" > "$out/unknown_cell.v"
awk -F'\t' -v name="$name" 'BEGIN { OFS = "\t" } $1 == name { $2 = "SDFHx9_ASAP7_75t_R" } { print }' \
  "$instances" > "$out/unknown_cell.tsv"
expect_refusal unknown_cell "unknown cell type SDFHx9_ASAP7_75t_R" --netlist "$out/unknown_cell.v" \
  --instances "$out/unknown_cell.tsv" "$@"

if [ "$result" -eq 0 ]; then
  echo "the power grouping refuses every bad input as expected"
fi
exit $result
