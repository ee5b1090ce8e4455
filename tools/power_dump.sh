#!/bin/sh
# Usage: tools/power_dump.sh SOURCE_DIR DUMP_LIST VCD
# SOURCE_DIR holds the rtl, sim, tb and tests/cases folders of the RTL that the netlist was built from.
set -u
source_dir=$1
dump_list=$2
vcd=$3
out=$(dirname "$vcd")
mkdir -p "$out"
if [ "$(basename "$dump_list")" != power_dump_vars.svh ]; then
  echo "power dump: FAIL, the dump list must be named power_dump_vars.svh"
  exit 1
fi

# CLOCK PERIOD
# The workload runs at the main clock of the design description that the sign-off command reads, so that the
# dump and the command's power tables describe the same period.
design=designs/rach_top.json
period_ns=$(python3 -c '
import json, sys
clocks = [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock.get("port") == "clk"]
period = float(clocks[0]["period_ns"]) if len(clocks) == 1 else 0
if not period > 0:
    sys.exit(1)
print(period)' "$design" 2>/dev/null)
if [ -z "$period_ns" ]; then
  echo "power dump: FAIL, no single clk period in $design"
  exit 1
fi
echo "power dump: clk period $(echo "$period_ns" | awk '{ printf "%g", $1 * 1000 }') ps from $design"

# The bench runs at a 1 ps step, where a half period of 312.5 ps becomes 313 ps
half_ps=$(echo "$period_ns" | awk '{
  half = $1 * 500
  off = half - int(half + 0.5)
  if (off > 1e-6 || off < -1e-6) printf "%d", int(half + 0.5)
}')
if [ -n "$half_ps" ]; then
  echo "power dump: the 1 ps step rounds the clk half period to $half_ps ps"
fi

# SOURCES
# Packages come first, then every other RTL file. The kit's cell models give the clock gate cell.
{
  echo "$source_dir/rtl/rach_pkg.sv"
  ls "$source_dir"/rtl/*_pkg.sv | grep -v '/rach_pkg.sv$'
  ls "$source_dir"/rtl/*.sv | grep -v '_pkg.sv$'
} > "$out/files.f"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_models" "$dump_list" "$source_dir/tb/rach_tb.sv"; do
  if [ ! -r "$file" ]; then
    echo "power dump: FAIL, missing $file"
    exit 1
  fi
done

# WORKLOAD RUN
rm -f "$vcd"
log=$out/workload.log
poppy sim -f "$out/files.f" -v "$cell_models" "$source_dir/sim/fakeram_256x128.sv" \
  "$source_dir/tb/rach_tb_pkg.sv" "$source_dir/tb/rach_tb.sv" sim/rach_power_dump.sv -I "$(dirname "$dump_list")" \
  --top rach_tb --top rach_power_dump --timescale 1ps/1ps --threads 4 --build-threads 4 --seed 1 \
  +test=workload +period_ns="$period_ns" +cases="$source_dir/tests/cases" +vcd_arrays +power_vcd="$vcd" > "$log" 2>&1
status=$?
grep -E '^(BENCH|FIGURE)' "$log"

# A run without its verdict line or its dump, such as a compile error, fails
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || [ ! -s "$vcd" ]; then
  echo "power dump: FAIL (simulator exit $status, log $log)"
  exit 1
fi
echo "power dump: $vcd"
exit 0
