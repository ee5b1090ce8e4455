#!/bin/sh
set -u
level=$1
out=$2
netlist=$3
part_netlist=${4:-}
mkdir -p "$out"

# CELL MODELS
# The kit models only RVT cells. LVT and SLVT cells act alike, so copies of the models under their names,
# without the shared primitives, are made here.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$(dirname "$out")/cells
models=""
for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
  if [ ! -r "$file" ]; then
    echo "SCAN FAIL missing cell models $file"
    exit 1
  fi
  models="$models -v $file"
done
mkdir -p "$cells"
for vt in L SL; do
  for file in "$kit"/asap7sc7p5t_*.v; do
    copy=$cells/$(basename "$file" .v)_$vt.v
    if [ ! -s "$copy" ] || [ "$file" -nt "$copy" ]; then
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" |
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > "$copy"
    fi
    models="$models -v $copy"
  done
done

# CHAIN TABLE
# Registers outside the chains (trace exit 3) fail the check, but the chains are shifted all the same.
# SCAN_TABLE skips the trace and shifts by a given table, as the bad-input test does.
table=${SCAN_TABLE:-$out/chains.hex}
trace=0
if [ -z "${SCAN_TABLE:-}" ]; then
  # shellcheck disable=SC2086
  tclsh scripts/scan_chains.tcl "$netlist" "$level" "$table" $part_netlist > "$out/trace.log" 2>&1
  trace=$?
  grep -v '^SCAN unscanned' "$out/trace.log"
  grep -c '^SCAN unscanned' "$out/trace.log" | sed 's/^/SCAN registers on no chain: /'
  if [ "$trace" -ne 0 ] && [ "$trace" -ne 3 ]; then
    echo "scan: $level FAIL, the chains of $netlist cannot be traced"
    exit 1
  fi
fi

# SHIFT SIMULATION
defines=""
if [ "$level" = rach_top ]; then
  defines="-D SCAN_TOP"
fi
log=$out/shift.log
# shellcheck disable=SC2086
poppy sim $models sim/fakeram_256x128.sv $part_netlist "$netlist" tb/rach_scan_tb.sv $defines \
  --top rach_scan_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --seed 1 \
  +chains="$table" +seed=1 > "$log" 2>&1
status=$?
grep -E '^SCAN|ERROR' "$log"

# A run without its verdict line, such as a compile error, fails
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log" || grep -q 'SCAN FAIL' "$log"; then
  echo "scan: $level FAIL (simulator exit $status, log $log)"
  exit 1
fi
if [ "$trace" -ne 0 ]; then
  echo "scan: $level FAIL, every chain shifts but registers lie outside them (list in $out/trace.log)"
  exit 1
fi
echo "scan: $level pass"
exit 0
