#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=${1:-${BUILD:-build}/handoff_bad}
rm -rf "$out"
mkdir -p "$out"
result=0

# HAND-MADE FOLDER
# A small folder that passes first, so that each refusal comes from its planted fault
make_case() {
  case_dir=$out/$1
  views=$case_dir/handoff
  mkdir -p "$views" "$case_dir/work" "$case_dir/part" "$case_dir/top"
  for level in part top; do
    for corner in ss tt ff; do
      printf 'library (rach_%s_%s) {\n  nom_voltage : 0.70;\n  nom_temperature : 25.0;\n}\n' $level $corner \
        > "$views/rach_${level}_$corner.lib"
      printf '*SPEF "ieee 1481-1999"\n*DESIGN "rach_%s"\n' $level > "$views/rach_${level}_$corner.spef"
      for mode in func shift; do
        printf 'create_clock -name clk -period 680 [get_ports clk]\n' > "$views/rach_${level}_${mode}_$corner.sdc"
        printf 'clk %s 300.00 285.00 315.00 10\n' "$(echo $corner | tr a-z A-Z)" \
          > "$case_dir/work/rach_${level}_${mode}_$corner.arrivals"
      done
    done
    printf 'GDS\n' > "$views/rach_$level.gds"
  done
  printf 'MACRO rach_part\n  SIZE 4 BY 4 ;\nEND rach_part\n' > "$views/rach_part.lef"
  printf 'MACRO rach_top\n  SIZE 10 BY 13 ;\n  PIN clk\n    PORT\n      LAYER M5 ;\n        RECT 4 0 4.1 0.1 ;\n    END\n  END clk\n  OBS\n    LAYER M1 ;\n     RECT 0 0 10 9 ;\n     RECT 0 9 5.5 13 ;\n  END\nEND rach_top\n' \
    > "$views/rach_top.lef"
  printf 'module rach_part (clk);\nendmodule\n' > "$views/rach_part.v"
  printf 'module rach_top (clk);\n rach_part u_part_sw (.clk(clk));\n rach_part u_part_se (.clk(clk));\n rach_part u_part_nw (.clk(clk));\n rach_part u_part_ne (.clk(clk));\nendmodule\n' \
    > "$views/rach_top.v"
  cat "$views/rach_part.v" "$views/rach_top.v" > "$views/rach_top_hier.v"
  printf 'set htree_buffer BUFx12f_ASAP7_75t_SL\n' > "$views/htree.tcl"
  for file in rach_part.lef rach_part_ss.lib 6_final.gds 6_final.odb; do
    printf 'x\n' > "$case_dir/part/$file"
    touch -d '2026-01-01 10:00' "$case_dir/part/$file"
  done
  for file in 6_final.gds 6_final.odb; do
    printf 'x\n' > "$case_dir/top/$file"
    touch -d '2026-01-01 11:00' "$case_dir/top/$file"
  done
}

# expect NAME STATUS PATTERN [SCRIPT OPTIONS...]: the manifest of case NAME exits with STATUS and says PATTERN,
# written by the project's script with both runs named unless SCRIPT and OPTIONS are given
expect() {
  name=$1
  status=$2
  pattern=$3
  script=scripts/handoff_manifest.py
  if [ $# -gt 3 ]; then
    script=$4
    shift 4
  else
    set -- --part-run planted --top-run planted
  fi
  case_dir=$out/$name
  python3 "$script" --dir "$case_dir/handoff" --work "$case_dir/work" --part "$case_dir/part" \
    --top "$case_dir/top" "$@" > "$out/$name.log" 2>&1
  got=$?
  if [ "$got" -ne "$status" ] || ! grep -q "$pattern" "$out/$name.log"; then
    echo "FAIL  $name: expected exit $status and '$pattern', got exit $got (see $out/$name.log)"
    result=1
  else
    echo "PASS  $name: $(grep -m1 "$pattern" "$out/$name.log")"
  fi
}

make_case good
expect good 0 "hand-off manifest: 32 files"

make_case missing
rm "$out/missing/handoff/rach_top_ff.spef"
expect missing 1 "rach_top_ff.spef is missing"

make_case stray
printf 'x\n' > "$out/stray/handoff/rach_top_old.lib"
expect stray 1 "rach_top_old.lib is no hand-off view"

make_case sourced
printf 'source /opt/signoff/sdc.tcl\nset_input_delay {*}[at_mean_arrival clk] -max 340 [get_ports desc_valid]\n' \
  > "$out/sourced/handoff/rach_top_func_ss.sdc"
expect sourced 1 "rach_top_func_ss.sdc line 1 still needs the sign-off SDC procedures"

make_case no_notch
sed -i 's/RECT 0 0 10 9 ;/RECT 0 0 10 13 ;/' "$out/no_notch/handoff/rach_top.lef"
expect no_notch 1 "no notch is shown"

make_case pin_in_notch
sed -i 's/RECT 4 0 4.1 0.1 ;/RECT 7 12.9 7.1 13 ;/' "$out/pin_in_notch/handoff/rach_top.lef"
expect pin_in_notch 1 "clk shape on M5 reaches into the notch"

make_case flat_netlist
cp "$out/flat_netlist/handoff/rach_top.v" "$out/flat_netlist/handoff/rach_top_hier.v"
expect flat_netlist 1 "rach_top_hier.v defines"

make_case wrong_library
sed -i 's/rach_top_tt/rach_top_ss/' "$out/wrong_library/handoff/rach_top_tt.lib"
expect wrong_library 1 "rach_top_tt.lib holds library rach_top_ss"

make_case out_of_order
touch -d '2026-01-01 12:00' "$out/out_of_order/part/rach_part_ss.lib"
expect out_of_order 1 "the top was not built on this partition"

# RELEASE
# The script is copied into a repository of its own, whose tree the cases then change.
repository=$out/repository
mkdir -p "$repository/scripts" "$repository/runs"
cp scripts/handoff_manifest.py "$repository/scripts/"
printf 'name,figure,value\n' > "$repository/runs/signoff.csv"
git -C "$repository" init -q
git -C "$repository" add scripts runs
git -C "$repository" -c user.name=planted -c user.email=planted@localhost commit -q -m planted
release_script=$repository/scripts/handoff_manifest.py

make_case release
expect release 0 "hand-off manifest: 32 files" "$release_script" --part-run signoff-9 --top-run signoff-9 --release
if ! grep -q "The working tree was clean" "$out/release/handoff/MANIFEST.rst" \
    || [ "$(grep -c '^     - signoff-9$' "$out/release/handoff/MANIFEST.rst")" -ne 2 ]; then
  echo "FAIL  release: the manifest does not give a clean tree and run signoff-9 for both layouts"
  result=1
fi

make_case dirty
cp "$out/release/handoff/MANIFEST.rst" "$out/dirty/handoff/"
printf 'rach_part,power_mw,98.3\n' >> "$repository/runs/signoff.csv"
expect dirty 1 "tracked files differ from commit [0-9a-f]*: runs/signoff.csv$" \
  "$release_script" --part-run signoff-9 --top-run signoff-9 --release
if [ -e "$out/dirty/handoff/MANIFEST.rst" ]; then
  echo "FAIL  dirty: the refused folder keeps its earlier manifest"
  result=1
fi
git -C "$repository" checkout -q runs/signoff.csv

make_case unnamed
expect unnamed 1 "no run named for the partition's layout" "$release_script" --top-run signoff-9 --release

# PLAIN CONSTRAINTS
# expect_sdc NAME PATTERN SDC_TEXT: the conversion exits 1 and says PATTERN
expect_sdc() {
  name=$1
  pattern=$2
  printf '%b' "$3" > "$out/$name.sdc"
  printf 'clk SS 300.00 285.00 315.00 10\n' > "$out/$name.arrivals"
  tclsh scripts/plain_sdc.tcl "$out/$name.sdc" "$out/$name.arrivals" planted "$out/${name}_plain.sdc" \
    > "$out/$name.log" 2>&1
  got=$?
  if [ "$got" -ne 1 ] || ! grep -q "$pattern" "$out/$name.log"; then
    echo "FAIL  $name: expected exit 1 and '$pattern', got exit $got (see $out/$name.log)"
    result=1
  else
    echo "PASS  $name: $(grep -m1 "$pattern" "$out/$name.log")"
  fi
}

# A clean file converts, with the late mean under an input's -max
printf 'set_load 4 [all_outputs]\nset_input_delay {*}[at_mean_arrival clk] -max 340 [get_ports desc_valid]\n' \
  > "$out/sdc_good.sdc"
printf 'clk SS 300.00 285.00 315.00 10\n' > "$out/sdc_good.arrivals"
if tclsh scripts/plain_sdc.tcl "$out/sdc_good.sdc" "$out/sdc_good.arrivals" planted "$out/sdc_good_plain.sdc" \
    > "$out/sdc_good.log" 2>&1 \
    && grep -q '^set_input_delay -clock clk -max 655.00 \[get_ports desc_valid\]$' "$out/sdc_good_plain.sdc"; then
  echo "PASS  sdc_good: converted"
else
  echo "FAIL  sdc_good: not converted as expected (see $out/sdc_good.log)"
  result=1
fi

expect_sdc sdc_unknown_command "invalid command name" "set_clock_sense -positive [get_pins x/Y]\n"
expect_sdc sdc_unknown_clock "no mean arrival of reg_clk" \
  "set_input_delay {*}[at_mean_arrival reg_clk] -max 2200 [get_ports reg_req]\n"

if [ "$result" -eq 0 ]; then
  echo "the hand-off checks reject every planted fault"
fi
exit $result
