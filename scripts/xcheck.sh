#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=build/checks/xcheck
mkdir -p "$out"

expect=pass
if [ "${1:-}" = "--bad" ]; then
  expect=fail
  shift
  set -- +skip_reset "$@"
fi

# SOURCES
# Packages come first, then every other RTL file. The kit's cell models give the clock gate cell.
{
  echo rtl/rach_pkg.sv
  ls rtl/*_pkg.sv | grep -v '^rtl/rach_pkg.sv$'
  ls rtl/*.sv | grep -v '_pkg.sv$'
} > "$out/files.f"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -r "$cell_models" ]; then
  echo "xcheck: FAIL, missing $cell_models"
  exit 1
fi

# SIMULATION
log="$out/$expect.log"
tools/xcheck.sh "$out/files.f" "$cell_models" "$log" "$@"
status=$?
grep '^XCHECK' "$log"

# VERDICT
# A run without its verdict line, such as a compile error or a crash, is a failure in both modes.
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS$' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
    echo "xcheck: pass"
    exit 0
  fi
  echo "xcheck: FAIL (simulator exit $status, log $log)"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q '^XCHECK FAIL' "$log" && grep -q '^XCHECK unknown' "$log"; then
  echo "xcheck: the run without reset fails as expected"
  exit 0
fi
echo "xcheck: FAIL, the run without reset was not caught (simulator exit $status, log $log)"
exit 1
