#!/bin/sh
set -u
level=${1:?level}
netlist=$2
sources=$3
clocks=$4
blackboxes=${5:-}

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so EQ_ROOT is a real
# folder, by default eq in the checkout's build folder with its links resolved, and the inputs lie in
# LEVEL/in below it.
if [ -z "${EQ_ROOT:-}" ]; then
  build=$(dirname "$0")/../build
  mkdir -p "$build"
  EQ_ROOT=$(cd "$build" && pwd -P)/eq
fi
root=$EQ_ROOT
work=$root/$level
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET_S:-3600}
rm -rf "$work"
mkdir -p "$work/in"
log=$work/run.log

for file in $netlist $sources; do
  if [ ! -r "$file" ]; then
    echo "eq: $level FAIL, missing $file"
    exit 1
  fi
done

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram_256x128.lib"

# REFERENCE
# The RTL drives scan_out low, while the netlist drives it from the chains, so the port leaves both.
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
box_flags=""
for box in $blackboxes; do
  box_flags="$box_flags --blackbox $box"
done
# shellcheck disable=SC2086
gatesyn ref --top "$level" $lib_flags $box_flags --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || {
  echo "eq: $level FAIL, no reference (log $work/ref.log)"
  exit 1
}
# An x of the reference may take any value only where EQ_GOLDEN_X=dont_care names the level's reason
golden_x=${EQ_GOLDEN_X:-free}
refused='^(x|z|undriven|latch|full_case|parallel_case|stop) '
if [ "$golden_x" = dont_care ]; then
  refused='^(z|undriven|latch|full_case|parallel_case|stop) '
fi
if grep -qE "$refused" "$work/in/ref.findings"; then
  echo "eq: $level FAIL, the reference has findings that the job does not allow for:"
  grep -E "$refused" "$work/in/ref.findings"
  exit 1
fi

# CANDIDATE
tclsh scripts/drop_port.tcl "$netlist" "$level" scan_out "$work/in/net.v" || {
  echo "eq: $level FAIL, scan_out cannot be taken off $netlist"
  exit 1
}

# Instances without pins (taps, fill and decaps of a final netlist) have no logic and no library view
sed -i -E '/^ *(module|endmodule)/!{/^ *[A-Za-z_][A-Za-z0-9_]* +[^ (]+ *\( *\) *; *$/d}' "$work/in/net.v"

# JOB
# scan_en and scan_mode are held low, so the candidate is compared in functional mode. Registers are free
# (mode replace) because synthesis leaves a few RTL registers without a partner, and a paired run ends
# without an answer. With two clocks the control rule is off, so this check judges no glitch or crossing.
quoted() {
  printf "'%s'" "$1" | sed "s/ /', '/g"
}
control=""
case "$clocks" in
  *" "*) control="control_rule: off" ;;
esac
# EQ_RESET names active-low resets that the run starts from, held for EQ_RESET_CYCLES ticks
reset=""
if [ -n "${EQ_RESET:-}" ]; then
  names=""
  for name in $EQ_RESET; do
    names="${names:+$names, }$name: 0"
  done
  reset="reset: {$names}
reset_cycles: ${EQ_RESET_CYCLES:-1}"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(quoted "$(echo $libs)")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quoted "$clocks")]
constants: {scan_en: 0, scan_mode: 0}${control:+
$control}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget${reset:+
$reset}
EOF

# RUN
# Only exit 0 is a pass: 2 (no answer) can hide a real difference.
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep -E 'diagnosis|Verdict' "$log" | cut -c 1-400
if [ "$status" -eq 0 ]; then
  echo "eq: $level pass in $seconds s"
  exit 0
fi
echo "eq: $level FAIL, eqcheck exit $status after $seconds s (log $log)"
exit 1
