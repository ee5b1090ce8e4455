#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=build/checks/mouth_nets_bad
mkdir -p "$out"
case_def=tests/cases/floorplan_bad/rach_part.def
result=0

measure() {
  MOUTH_DEF=$1 openroad -exit -no_splash scripts/mouth_nets.tcl > "$out/$2.log" 2>&1
  status=$?
  grep '^ERROR ' "$out/$2.log"
  if [ "$status" -ne 1 ]; then
    echo "$2: expected exit 1, got $status"
    result=1
  fi
  if ! grep -q "^ERROR mouth nets: $3" "$out/$2.log"; then
    echo "$2: expected the message '$3'"
    result=1
  fi
}

# Missing file
measure "$out/missing.def" missing "cannot read DEF"

# No SRAMs
sed -e '/fakeram_256x128/d' -e 's/^COMPONENTS 9 ;/COMPONENTS 5 ;/' "$case_def" > "$out/no_sram.def"
measure "$out/no_sram.def" no_sram "no instance of fakeram_256x128"

# Placed but not routed
measure "$case_def" unrouted "1 nets at the mouths have no routed wire"

if [ "$result" -eq 0 ]; then
  echo "mouth net measure rejects the bad layouts as expected"
fi
exit $result
