#!/bin/sh
set -u
cd "$(dirname "$0")/.."
stage=${1:-4_cts}
build=${BUILD:-build}
out=$build/flat/bad
mkdir -p "$out"
result=0

# One mode and corner keep it short
export FLAT_SOURCE=$stage FLAT_MODES=func FLAT_CORNERS=FF

# expect_failures NAME "ITEMS" ENV...: the run exits 1 and fails each item (+ stands for a space)
expect_failures() {
  name=$1
  items=$2
  shift 2
  env "$@" tools/flat_timing.sh "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 1 ] || ! grep -q '^FLAT TIMING FAIL$' "$out/$name.log"; then
    echo "FAIL  $name: expected FLAT TIMING FAIL and exit 1, got $status"
    result=1
  fi
  for item in $items; do
    item=$(echo "$item" | tr '+' ' ')
    if ! grep -q "FAIL  $item " "$out/$name.log"; then
      echo "FAIL  $name: expected FAIL on '$item'"
      result=1
    fi
  done
  echo "PASS  $name rejected: $(grep -c ' FAIL  ' "$out/$name.log") items failed"
}

# TIGHTENED CLOCK LIMITS
expect_failures tightened "insertion+delay clock+skew tap+spread port+registers SRAM+clock+pins" \
  FLAT_MAX_LATENCY=100 FLAT_MAX_SKEW=5 FLAT_MAX_TAP_SPREAD=1 FLAT_MAX_PORT_OFFSET=1 FLAT_SRAM_COUNT=21

# DELAY ON AN SRAM CLOCK NET
# The top's parasitics of the first run, with every resistor of one SRAM clock net set to 10 kohm, which delays
# that pin by hundreds of ps through the SRAM's pin capacitance. The net is found by the SRAM's master and clock
# pin, whatever drives it. The skew must fail, and the pin must be the latest sink.
top_spef=$(sed -n 's/^flat timing: [^ ]* (\([^)]*\)) with .*/\1/p' "$out/tightened.log" | sed "s/{corner}/$FLAT_CORNERS/")
if [ -r "$top_spef" ] && awk '
    /^\*D_NET / { net = $2; resistance = 0 }
    !planted && /^\*I [^ ]+:clk I .*\*D fakeram_256x128/ { target = net }
    /^\*RES/ { resistance = (net == target) }
    /^\*END/ { if (resistance) planted = 1; resistance = 0 }
    resistance && NF == 4 && $1 ~ /^[0-9]+$/ { $4 = 10000 }
    { print }
    END { exit !planted }' "$top_spef" > "$out/sram_delay.spef"; then
  expect_failures sram_delay "clock+skew" FLAT_TOP_SPEF=$out/sram_delay.spef
  if ! grep -qE "(PASS|FAIL)  insertion delay +late [0-9.]* ps at [^ ]*/clk \(" "$out/sram_delay.log"; then
    echo "FAIL  sram_delay: the latest sink is no SRAM clock pin"
    result=1
  fi
else
  echo "FAIL  sram_delay: no SRAM clock net in the top's parasitics '$top_spef'"
  result=1
fi

# MISSING PARASITICS
expect_failures missing_spef "inputs" FLAT_PART_SPEF=$out/no_such.spef

# PARASITICS OF THE WRONG LEVEL
# The partition's file, which the run writes before its sessions, read as the top's leaves the top's nets
# without parasitics.
expect_failures wrong_spef "parasitics" FLAT_TOP_SPEF=$out/wrong_spef/views/rach_part/$stage/rach_part.spef

# SESSION WITHOUT A SUMMARY
expect_failures no_summary "session" FLAT_TIMER=false

if [ "$result" -eq 0 ]; then
  echo "flat timing rejects every bad input as expected"
fi
exit $result
