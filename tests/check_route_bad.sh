#!/bin/sh
set -u
cd "$(dirname "$0")/.."
result=0

# gate PENDING STATUS ITEMS: runs the gate on the planted summary and expects STATUS and each ITEM (WORD:NAME)
gate() {
  log=$(python3 scripts/check_route.py rach_part tests/cases/route_bad/route_summary.rpt "$1")
  status=$?
  echo "$log"
  [ "$status" -eq "$2" ] || { echo "$1: expected exit $2, got $status"; result=1; }
  for item in $3; do
    word=${item%%:*}
    name=${item#*:}
    echo "$log" | grep -q "^$word *rach_part $name " || { echo "$1: expected $word on $name"; result=1; }
  done
}

# A setup row of this level excuses setup alone, and a hold row at FF, the command's or the project's, hold alone
gate tests/cases/route_bad/pending 1 "LISTED:setup FAIL:hold FAIL:drc"
gate tests/cases/route_bad/pending_hold 1 "FAIL:setup LISTED:hold FAIL:drc"
gate tests/cases/route_bad/pending_project 1 "FAIL:setup LISTED:hold FAIL:drc"

# A missing summary must fail too
python3 scripts/check_route.py rach_part tests/cases/route_bad/missing.rpt tests/cases/route_bad/pending >/dev/null
[ $? -eq 1 ] || { echo "expected a missing summary to fail"; result=1; }
[ "$result" -eq 0 ] && echo "route gate rejects the bad summary as expected"
exit $result
