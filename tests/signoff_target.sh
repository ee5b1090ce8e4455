#!/bin/sh
# The sign-off target of the Makefile with its steps replaced by true and false, so that only its own logic runs:
# 1. without SIGNOFF_RUN it runs, named after the commit;
# 2. an empty SIGNOFF_RUN on the command line is refused with exit 2 (the bad input);
# 3. a failed step does not stop the later ones, and the target then fails (make exits with 2).
set -u
cd "$(dirname "$0")/.."
result=0
commit=$(git rev-parse --short=12 HEAD 2>/dev/null) || commit=local
[ -n "$commit" ] || commit=local

# run EXPECTED_EXIT MAKE_ARGUMENTS...: runs make signoff, keeps its output in $log and checks its exit
run() {
  want=$1
  shift
  log=$(make -s --no-print-directory signoff "$@" 2>&1)
  status=$?
  echo "$log" | sed 's/^/    /'
  if [ "$status" -ne "$want" ]; then
    echo "signoff target: FAIL, make signoff $* exited with $status, expected $want"
    result=1
  fi
}

# need PATTERN WHAT: the last output must hold a line matching PATTERN
need() {
  if ! echo "$log" | grep -q "$1"; then
    echo "signoff target: FAIL, $2"
    result=1
  fi
}

echo "make signoff without SIGNOFF_RUN"
run 0 SIGNOFF_STEPS=true
need "^== run signoff-$commit\$" "the run without SIGNOFF_RUN is not named signoff-$commit"
need "^== true\$" "the step did not run"

echo "make signoff with an empty SIGNOFF_RUN (bad input)"
run 2 SIGNOFF_RUN= SIGNOFF_STEPS=true
need "^make signoff: name the run" "the empty name was not refused"
if echo "$log" | grep -q "^== true"; then
  echo "signoff target: FAIL, a step ran under an empty name"
  result=1
fi

echo "make signoff with a failing step between two others"
run 2 SIGNOFF_RUN=check "SIGNOFF_STEPS=true false true"
need "^FAILED: false\$" "the failed step was not reported"
if [ "$(echo "$log" | grep -c '^== true$')" -ne 2 ]; then
  echo "signoff target: FAIL, the steps after the failed one did not all run"
  result=1
fi

if [ "$result" -eq 0 ]; then
  echo "signoff target: PASS, named without SIGNOFF_RUN, empty name refused, failed step fails the target"
fi
exit $result
