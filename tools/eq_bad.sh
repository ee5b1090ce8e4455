#!/bin/sh
set -u
cd "$(dirname "$0")/.."
level=${1:?level}
netlist=$2
sources=$3
clocks=$4
boxes=${5:-}
out=${6:-build/scan/bad/eq_$level}
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
budget=${EQ_BUDGET_S:-600}

# CHANGED GATE
# One gate's function is inverted (XOR2 made XNOR2 or the reverse). A run from any power-up can reach any
# state, so the partition takes its first RVT XOR2. A run that starts from the resets sees only the states
# that the reset reaches within its search depth: the top's first XOR2 lies in the result formatter's timing
# advance, which no beat carries before a whole window has been searched, and that run ended without an
# answer. There EQ_FAULT_REGISTER names a register whose reader the first accesses after reset exercise, and
# the gate is the XOR2 or XNOR2 that reads its output, directly or through buffers and inverters.
if [ -n "${EQ_FAULT_REGISTER:-}" ]; then
  gate=$(awk -v register="$EQ_FAULT_REGISTER" '
    function record(text,    cell, name, rest, pin, net) {
      if (!match(text, /^ *[A-Za-z_][A-Za-z0-9_]* +[^ (]+ *\(/)) return
      split(text, word, " ")
      cell = word[1]
      name = word[2]
      rest = text
      delete pins
      while (match(rest, /\.[A-Za-z0-9_]+\( *[^()]* *\)/)) {
        pin = substr(rest, RSTART + 1, RLENGTH - 2)
        net = pin
        sub(/\(.*/, "", pin)
        sub(/^[^(]*\( */, "", net)
        sub(/ *$/, "", net)
        pins[pin] = net
        rest = substr(rest, RSTART + RLENGTH)
      }
      if (name == "\\" register || index(name, "\\" register "$") == 1) {
        if ("Q" in pins) reached[pins["Q"]] = 1
        if ("QN" in pins) reached[pins["QN"]] = 1
      }
      if (cell ~ /^(BUF|INV|HB)/ && ("A" in pins) && ("Y" in pins)) {
        follow[pins["A"]] = follow[pins["A"]] " " pins["Y"]
      }
      if (cell ~ /^X(N)?OR2x/) {
        count++
        gate_name[count] = name
        gate_cell[count] = cell
        gate_a[count] = pins["A"]
        gate_b[count] = pins["B"]
      }
    }
    { text = text " " $0 }
    /;[ \t]*$/ { record(text); text = "" }
    END {
      changed = 1
      while (changed) {
        changed = 0
        for (net in reached) {
          if (!(net in follow)) continue
          n = split(follow[net], next_nets, " ")
          for (i = 1; i <= n; i++) {
            if (!(next_nets[i] in reached)) { reached[next_nets[i]] = 1; changed = 1 }
          }
        }
      }
      for (i = 1; i <= count; i++) {
        if ((gate_a[i] in reached) || (gate_b[i] in reached)) { print gate_cell[i], gate_name[i]; exit }
      }
    }' "$netlist")
else
  gate=$(awk '/^ *XOR2x1_ASAP7_75t_R / { print $1, $2; exit }' "$netlist")
fi
if [ -z "$gate" ]; then
  echo "FAIL  $level has no gate to change${EQ_FAULT_REGISTER:+ behind $EQ_FAULT_REGISTER}"
  exit 1
fi
cell=${gate%% *}
name=${gate#* }
case "$cell" in
  XNOR2*) changed_cell=XOR2${cell#XNOR2} ;;
  *) changed_cell=XNOR2${cell#XOR2} ;;
esac
awk -v cell="$cell" -v name="$name" -v changed="$changed_cell" '
  !done && $1 == cell && $2 == name { sub(cell, changed); done = 1 }
  { print }' "$netlist" > "$out/fault.v"
if cmp -s "$netlist" "$out/fault.v"; then
  echo "FAIL  $level gate $name was not changed"
  exit 1
fi
echo "fault: $level $name $cell made $changed_cell"

# RUN
# Only exit 1 of the equivalence run (not equivalent, with a counterexample) rejects the fault. No answer,
# the end of the budget or a run stopped from outside leaves the fault not rejected.
start=$(date +%s)
EQ_ROOT=$out/eq EQ_BUDGET_S=$budget timeout $((budget + 300)) \
  tools/eqcheck.sh "$level" "$out/fault.v" "$sources" "$clocks" "$boxes" > "$out/eq.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
difference=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
differences = report["comparison"]["differences"]
if report["exit_code"] == 1 and differences:
    print("%s differs in frame %s" % (differences[0]["golden"], differences[0]["frames"]))
' "$out/eq/$level/report.json" 2>/dev/null)
if [ "$status" -ne 0 ] && grep -q 'eqcheck exit 1 ' "$out/eq.log" && [ -n "$difference" ]; then
  echo "PASS  $level fault rejected in $seconds s: $difference"
  exit 0
fi
verdict=$(grep -m 1 -E '^eq: ' "$out/eq.log")
echo "FAIL  $level fault not rejected after $seconds s: ${verdict:-no verdict (log $out/eq.log)}"
exit 1
