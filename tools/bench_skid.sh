#!/bin/sh
# Usage: tools/bench_skid.sh OUT_DIR RTL_DIR [PERIOD_NS]
# Runs the skid bench (tb/rach_skid_tb.sv) on the RTL in RTL_DIR with the cases of tests/cases, at PERIOD_NS
# (0.68 unless given). Passes only with the SKID PASS line, no SKID FAIL line, exit 0 and an end by $finish.
# Paths are taken from the project root.
set -u
cd "$(dirname "$0")/.."
if [ "$#" -lt 2 ] || [ "$#" -gt 3 ]; then
  echo "skid bench: FAIL, usage: tools/bench_skid.sh OUT_DIR RTL_DIR [PERIOD_NS]"
  exit 2
fi
out=$1
rtl=$2
period_ns=${3:-0.68}
rm -rf "$out"
mkdir -p "$out"

cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_models" "$rtl/rach_pkg.sv" "$rtl/rach_top.sv" "$rtl/rach_stream_slice.sv" sim/fakeram_256x128.sv \
  tb/rach_tb_pkg.sv tb/rach_skid_tb.sv tests/cases/skid/sizes.hex; do
  if [ ! -r "$file" ]; then
    echo "skid bench: FAIL, missing $file"
    exit 1
  fi
done

# Packages first, then every other RTL file; the kit's cell models give the clock gate cell
{
  echo "$rtl/rach_pkg.sv"
  ls "$rtl"/*_pkg.sv | grep -v "^$rtl/rach_pkg.sv\$"
  ls "$rtl"/*.sv | grep -v '_pkg.sv$'
} > "$out/files.f"

# A run takes a few seconds, so one still going after five minutes has hung and fails
log=$out/skid.log
status_file=$out/skid.status
timeout 300 poppy sim -f "$out/files.f" -v "$cell_models" sim/fakeram_256x128.sv tb/rach_tb_pkg.sv \
  tb/rach_skid_tb.sv --top rach_skid_tb --timescale 1ps/1ps --threads 4 --build-threads 4 --seed 1 \
  --cache "$out/cache" --status "$status_file" --status-ended +period_ns="$period_ns" > "$log" 2>&1
exit_code=$?
grep '^skid: \|^SKID ' "$log"

finish=$(awk '$1 == "finish" { print $2 }' "$status_file" 2>/dev/null)
reason=""
if [ "$exit_code" -eq 124 ]; then
  reason="stopped after 300 s"
elif grep -q '^SKID FAIL' "$log"; then
  reason=$(grep -m 1 '^SKID FAIL' "$log")
elif ! grep -q '^SKID PASS' "$log"; then
  reason="no SKID PASS line (exit $exit_code, $(grep -m 1 -i 'error' "$log" || echo 'no error line'))"
elif [ "$exit_code" -ne 0 ]; then
  reason="exit $exit_code after SKID PASS"
elif [ -z "$finish" ]; then
  reason="the run did not end by \$finish"
fi
if [ -n "$reason" ]; then
  echo "skid bench: FAIL, RTL $rtl: $reason (log $log)"
  exit 1
fi
echo "skid bench: PASS, RTL $rtl, $period_ns ns"
