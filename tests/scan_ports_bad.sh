#!/bin/sh
# Usage: tests/scan_ports_bad.sh OUT_DIR PARTITION_NETLIST TOP_NETLIST
# The scan port check must refuse a scan input that reaches a functional gate or a flop's data pin, a scan
# enable that does not come from scan_en, and a missing netlist. The unchanged netlists pass first, so that
# each refusal comes from its planted fault.
set -u
cd "$(dirname "$0")/.."
out=$1
part=$2
top=$3
rm -rf "$out"
mkdir -p "$out"
result=0

# expect_refusal NAME MESSAGE PARTITION TOP: the check exits 1 with MESSAGE in a failure line
expect_refusal() {
  python3 scripts/scan_ports.py "$3" "$4" > "$out/$1.log" 2>&1
  status=$?
  if [ "$status" -ne 1 ] || ! grep ': FAIL, ' "$out/$1.log" | grep -qF "$2"; then
    echo "FAIL  $1: expected a refusal with '$2', got exit $status ($out/$1.log)"
    result=1
    return
  fi
  echo "PASS  $1 refused: $(grep -m 1 ': FAIL, ' "$out/$1.log")"
}

# UNCHANGED NETLISTS
python3 scripts/scan_ports.py "$part" "$top" > "$out/unchanged.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL  unchanged: the netlists as written fail ($out/unchanged.log)"
  cat "$out/unchanged.log"
  exit 1
fi
echo "PASS  unchanged: $(tr '\n' ' ' < "$out/unchanged.log")"

# GATE INPUT
# The first NAND2x1 of the partition takes scan_in[0] on its A pin
gate_line=$(grep -m 1 -n '^ NAND2x1_ASAP7_75t_[A-Z]* .*(\.A(' "$part" | cut -d: -f1)
gate=$(sed -n "${gate_line}p" "$part" | awk '{ print $2 }' | sed 's/^\\//')
sed "${gate_line}s/\.A([^)]*)/.A(scan_in[0])/" "$part" > "$out/gate_input.v"
expect_refusal gate_input "scan_in[0] reaches $gate/A (NAND2x1_" "$out/gate_input.v" "$top"

# FLOP DATA PIN
# The top's first SDFHx1 takes scan_in[33] on its D pin
awk 'found == 0 && /^ SDFHx1_ASAP7_75t_/ { inside = 1; name = $2 }
  inside && /^ *\.D\(/ { sub(/\.D\([^)]*\)/, ".D(scan_in[33])"); inside = 0; found = 1; print name > "/dev/stderr" }
  { print }' "$top" > "$out/flop_data.v" 2> "$out/flop_data.name"
flop=$(sed 's/^\\//' "$out/flop_data.name")
expect_refusal flop_data "scan_in[33] reaches $flop/D (SDFHx1_" "$part" "$out/flop_data.v"

# GATE OUTPUT
# The buffer in front of the partition's scan_out[0] takes the first NAND2x1's output
gate_net=$(sed -n "${gate_line},$((gate_line + 3))p" "$part" | grep -m 1 -o '\.Y([^)]*)' | sed 's/^\.Y(//; s/)$//')
line=$(grep -m 1 -n '^ *\.Y(scan_out\[0\]))' "$part" | cut -d: -f1)
sed "$((line - 1))s/\.A([^)]*)/.A($gate_net)/" "$part" > "$out/gate_output.v"
expect_refusal gate_output "scan_out[0] is driven by $gate/Y (NAND2x1_" "$out/gate_output.v" "$top"

# SCAN ENABLE FROM ANOTHER PORT
# The partition's scan enable tree starts from scan_mode instead of scan_en
sed 's/\.A(scan_en)/.A(scan_mode)/' "$part" > "$out/enable_port.v"
expect_refusal enable_port "/SE is not driven from scan_en" "$out/enable_port.v" "$top"

# MISSING NETLIST
expect_refusal missing "cannot read $out/missing.v" "$out/missing.v" "$top"

if [ "$result" -eq 0 ]; then
  echo "the scan port check refuses every bad netlist as expected"
fi
exit $result
