#!/bin/sh
set -u
cd "$(dirname "$0")/.."
netlist=$1
sources=$2
top_netlist=${3:-}
top_sources=${4:-}
out=${BAD_DIR:-build/scan/bad}
mkdir -p "$out"

# The equivalence runs go below EQ_ROOT/bad, by default in the checkout's build folder with its links
# resolved, because eqcheck refuses a path through a symbolic link.
mkdir -p build
eq_bad=${EQ_ROOT:-$(cd build && pwd -P)/eq}/bad
result=0

# expect_fail NAME COMMAND...
expect_fail() {
  name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name passed"
    result=1
  else
    echo "PASS  $name rejected: $(grep -m 1 -E 'SCAN (FAIL|mismatch)|eq: .* FAIL' "$out/$name.log")"
  fi
}

# GOOD TABLE
# The chains of the good netlist, so the shift test is seen to fail by itself and not only by the trace.
tclsh scripts/scan_chains.tcl "$netlist" rach_part "$out/good.hex" > "$out/good.log" 2>&1 || {
  echo "FAIL  the good netlist does not trace"
  exit 1
}

# CUT LINK
# The scan input of the 5,000th scan flop in file order is tied low.
awk '/\.SI\(/ && ++count == 5000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' "$netlist" > "$out/cut.v"
expect_fail cut_trace tools/scan.sh rach_part "$out/cut" "$out/cut.v"
expect_fail cut_shift env SCAN_TABLE="$out/good.hex" tools/scan.sh rach_part "$out/cut_shift" "$out/cut.v"

# EXCHANGED LINKS
# The scan inputs of the 3,000th and the 9,000th scan flop change places, which joins two chains crosswise.
awk '
  /\.SI\(/ { count++; if (count == 3000 || count == 9000) { match($0, /\.SI\([^)]*\)/); pin[count] = substr($0, RSTART, RLENGTH) } }
  { line[NR] = $0; if (/\.SI\(/ && (count == 3000 || count == 9000) && !(count in at)) at[count] = NR }
  END {
    sub(/\.SI\([^)]*\)/, pin[9000], line[at[3000]])
    sub(/\.SI\([^)]*\)/, pin[3000], line[at[9000]])
    for (i = 1; i <= NR; i++) print line[i]
  }' "$netlist" > "$out/swap.v"
expect_fail swap_trace tools/scan.sh rach_part "$out/swap" "$out/swap.v"
expect_fail swap_shift env SCAN_TABLE="$out/good.hex" tools/scan.sh rach_part "$out/swap_shift" "$out/swap.v"

# MULTIPLEXED REGISTER
# The scan input of the top's first scan multiplexer (an asynchronous-clear register's way onto its chain)
# is tied low, which the top's trace must reject.
if [ -n "$top_netlist" ]; then
  awk '!done && / \\scan_mux_/ { mux = 1 } mux && /\.A2\(/ { sub(/\.A2\([^)]*\)/, ".A2(1'"'"'b0)"); mux = 0; done = 1 } { print }' \
    "$top_netlist" > "$out/mux.v"
  if cmp -s "$top_netlist" "$out/mux.v"; then
    echo "FAIL  the top's netlist has no scan multiplexer to cut"
    result=1
  else
    expect_fail mux_trace tools/scan.sh rach_top "$out/mux" "$out/mux.v" "$netlist"
  fi
fi

# CHANGED GATE
# One gate of each level made its inverse, which the equivalence run must reject with a counterexample.
# The top's gate is the one that TOP_EQ_FAULT_REGISTER names, since its run starts from the resets.
eq_fault() {
  name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name: $(grep -m 1 '^PASS' "$out/$name.log" | cut -c 7-)"
  else
    echo "FAIL  $name: $(grep -m 1 '^FAIL' "$out/$name.log" | cut -c 7-)"
    result=1
  fi
}

eq_fault gate_eq env EQ_BUDGET_S=600 tools/eq_bad.sh rach_part "$netlist" "$sources" clk "" "$eq_bad/rach_part"
if [ -n "$top_netlist" ]; then
  eq_fault top_gate_eq env EQ_BUDGET_S="${TOP_EQ_BAD_BUDGET_S:-300}" EQ_GOLDEN_X=dont_care \
    "EQ_RESET=${TOP_EQ_RESET:-}" "EQ_RESET_CYCLES=${TOP_EQ_RESET_CYCLES:-1}" \
    "EQ_FAULT_REGISTER=${TOP_EQ_FAULT_REGISTER:-}" \
    tools/eq_bad.sh rach_top "$top_netlist" "$top_sources" "clk reg_clk" rach_part "$eq_bad/rach_top"
fi

if [ "$result" -eq 0 ]; then
  echo "the netlist checks reject every planted fault"
fi
exit $result
