#!/bin/sh
# Usage: tools/bench_period.sh OUT_DIR PERIOD_NS CASES_DIR RUN...
# Each RUN is the plusargs of one bench run without +period_ns and +cases, such as "+test=regs +reg_period_ns=2".
# OUT_DIR and CASES_DIR are taken from the project root.
set -u
cd "$(dirname "$0")/.."
if [ "$#" -lt 4 ]; then
  echo "bench: FAIL, usage: tools/bench_period.sh OUT_DIR PERIOD_NS CASES_DIR RUN..."
  exit 2
fi
out=$1
period_ns=$2
cases=$3
shift 3
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

# report LINE: to the terminal and the summary
report() {
  echo "$1"
  echo "$1" >> "$summary"
}

# INPUTS
# The bench takes no time unit of its own, so it runs at the 1 ps step given below. A half period that is not a
# whole number of picoseconds would be rounded, and the run would not be at the period that it names.
period_ps=$(python3 -c '
import sys
period = float(sys.argv[1])
half = period * 500
if period <= 0 or abs(half - round(half)) > 1e-6:
    sys.exit(1)
print(2 * round(half))' "$period_ns" 2>/dev/null)
if [ -z "$period_ps" ]; then
  report "bench: FAIL, period $period_ns ns is not a positive number with a half period of whole picoseconds"
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_models" sim/fakeram_256x128.sv tb/rach_tb_pkg.sv tb/rach_tb.sv "$cases/traffic/expect.hex"; do
  if [ ! -r "$file" ]; then
    report "bench: FAIL, missing $file"
    exit 1
  fi
done
for run in "$@"; do
  case " $run " in
    "  ")
      report "bench: FAIL, a run has no plusargs"
      exit 1
      ;;
    *" +period_ns="* | *" +cases="*)
      report "bench: FAIL, run '$run' must not set +period_ns or +cases"
      exit 1
      ;;
  esac
done

# SOURCES
# Packages come first, then every other RTL file. The kit's cell models give the clock gate cell.
{
  echo rtl/rach_pkg.sv
  ls rtl/*_pkg.sv | grep -v '^rtl/rach_pkg.sv$'
  ls rtl/*.sv | grep -v '_pkg.sv$'
} > "$out/files.f"

# A run takes a few seconds, so one that is still going after five minutes has hung and fails
cache=$out/cache
limit_s=300
simulate() {
  timeout "$limit_s" poppy sim -f "$out/files.f" -v "$cell_models" sim/fakeram_256x128.sv \
    tb/rach_tb_pkg.sv tb/rach_tb.sv --top rach_tb --timescale 1ps/1ps --threads 4 --build-threads 4 --seed 1 \
    --cache "$cache" "$@"
}

# COMPILE
# The check of the sources stands apart, so that a compile error is reported as one. The first run builds the
# image in the cache and every later run reuses it, since the options and sources stay the same.
started=$(date +%s.%N)
simulate --lint-only > "$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  report "bench: FAIL, the sources do not compile (exit $status, log $out/compile.log)"
  grep -m 5 'error' "$out/compile.log"
  exit 1
fi

# RUNS
runs="$# runs"
if [ "$#" -eq 1 ]; then
  runs="1 run"
fi
report "bench at $period_ps ps, cases $cases, $runs"
failed=0
failures=""
for run in "$@"; do
  name=$(echo "$run" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/[=+ ]/_/g')
  log=$out/$name.log
  status_file=$out/$name.status
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  simulate --status "$status_file" --status-ended $run +period_ns="$period_ns" +cases="$cases" > "$log" 2>&1
  exit_code=$?
  run_end=$(date +%s.%N)
  wall=$(echo "$run_start $run_end" | awk '{ printf "%.1f", $2 - $1 }')

  # A run passes only with its verdict line, no failure line, exit 0 and an end by $finish
  finish=$(awk '$1 == "finish" { print $2 }' "$status_file" 2>/dev/null)
  if [ -n "$finish" ]; then
    simulated=$(echo "$finish $period_ps" | awk '{ printf "%.1f ns (%d cycles)", $1 / 1000, $1 / $2 }')
  else
    simulated="no end time"
  fi
  reason=""
  if [ "$exit_code" -eq 124 ]; then
    reason="stopped after $limit_s s"
  elif [ ! -s "$log" ]; then
    reason="no log"
  elif grep -q '^BENCH FAIL' "$log"; then
    reason=$(grep -m 1 '^BENCH FAIL' "$log")
  elif ! grep -q '^BENCH PASS' "$log"; then
    reason="no BENCH PASS line (exit $exit_code, $(grep -m 1 -i 'error' "$log" || echo 'no error line'))"
  elif [ "$exit_code" -ne 0 ]; then
    reason="exit $exit_code after BENCH PASS"
  elif [ -z "$finish" ]; then
    reason="the run did not end by \$finish ($(head -2 "$status_file" 2>/dev/null | tr '\n' ' '))"
  fi
  if [ -z "$reason" ]; then
    report "PASS  $run  sim $simulated  wall $wall s"
  else
    report "FAIL  $run  sim $simulated  wall $wall s  $reason"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

# SUMMARY
images=$(ls "$cache"/*.image 2>/dev/null | wc -l)
compiles="$images compiles"
if [ "$images" -eq 1 ]; then
  compiles="one compile"
fi
total=$(echo "$started $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')
if [ "$failed" -eq 0 ]; then
  report "bench at $period_ps ps: PASS, $# of $# runs, $compiles, wall $total s"
  exit 0
fi
report "bench at $period_ps ps: FAIL, $failed of $# runs failed ($(echo $failures)), logs in $out, wall $total s"
exit 1
