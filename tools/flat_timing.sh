#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=${1:-build/flat}
build=${BUILD:-build}
source_kind=${FLAT_SOURCE:-final}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS TT FF}
threads=${FLAT_THREADS:-4}
timer=${FLAT_TIMER:-laypnr -exit -no_splash -threads $threads}
view_tool=${FLAT_VIEW_TOOL:-laypnr -exit -no_splash -threads $threads}
mkdir -p "$out"

# INPUTS
# level_views LEVEL SOURCE sets netlist and spef for one level. SOURCE is final (the flow's 6_final netlist
# and SPEF), signoff (a whole sign-off run's layout and parasitics), or a stage whose database gives both.
level_views() {
  level=$1
  kind=$2
  case $kind in
    final)
      netlist=$build/$level/6_final.v
      spef=$build/$level/6_final.spef
      ;;
    signoff)
      netlist=$build/signoff/$level/layout/final.v
      spef="$build/signoff/$level/parasitics/{corner}.spef"
      ;;
    *)
      # A stage database gives the netlist, and parasitics are estimated from its placement unless the
      # stage wrote extracted ones.
      database=$build/$level/$kind.odb
      views=$out/views/$level/$kind
      mkdir -p "$views"
      if [ ! -r "$database" ]; then
        echo "FAIL  views                      missing $database"
        exit 1
      fi
      spef=$views/$level.spef
      if [ -r "$build/$level/$kind.spef" ]; then
        spef=$build/$level/$kind.spef
      fi
      estimate=$views/$level.spef
      [ "$spef" = "$estimate" ] || estimate=none
      if ! FLAT_VIEW_DB=$database FLAT_VIEW_NETLIST=$views/$level.v FLAT_VIEW_SPEF=$estimate \
          $view_tool scripts/flat_views.tcl > "$views/views.log" 2>&1; then
        echo "FAIL  views                      $level from $database, see $views/views.log"
        exit 1
      fi
      netlist=$views/$level.v
      ;;
  esac
}

level_views rach_part "${FLAT_PART_SOURCE:-$source_kind}"
part_netlist=$netlist
part_spef=$spef
level_views rach_top "${FLAT_TOP_SOURCE:-$source_kind}"
top_netlist=$netlist
top_spef=$spef
export FLAT_PART_NETLIST=${FLAT_PART_NETLIST:-$part_netlist}
export FLAT_PART_SPEF=${FLAT_PART_SPEF:-$part_spef}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_netlist}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_spef}
# Stages before the clock tree are timed with ideal clocks
case " ${FLAT_PART_SOURCE:-$source_kind} ${FLAT_TOP_SOURCE:-$source_kind} " in
  *" 2_"*|*" 3_"*) export FLAT_IDEAL_CLOCKS=${FLAT_IDEAL_CLOCKS:-1} ;;
esac
echo "flat timing: $FLAT_TOP_NETLIST ($FLAT_TOP_SPEF) with $FLAT_PART_NETLIST ($FLAT_PART_SPEF)"

# SESSIONS
# One session for each mode and corner, since views and derates of several corners mix in one.
result=0
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    mkdir -p "$session"
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session FLAT_SDC=${FLAT_SDC_DIR:-constraints}/rach_top_$mode.sdc \
      $timer scripts/flat_timing.tcl > "$session/flat_timing.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E '^(PASS|FAIL|NOTE) ' "$session/flat_timing.log" | sed "s/^/$mode $corner  /"
    summary=$(grep -E "^flat timing $mode $corner: [0-9]+ passed, [0-9]+ failed$" "$session/flat_timing.log")
    if [ -z "$summary" ]; then
      echo "$mode $corner  FAIL  session                    ended without its summary (exit $status), see $session/flat_timing.log"
      result=1
    elif [ "$status" -ne 0 ]; then
      result=1
    fi
    if echo "$summary" | grep -qv ' 0 failed$'; then
      result=1
    fi
    echo "$mode $corner  $summary in $seconds s"
  done
done

if [ "$result" -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $result
