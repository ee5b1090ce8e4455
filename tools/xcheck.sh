#!/bin/sh
set -u
file_list=$1
cell_models=$2
log=$3
shift 3
poppy sim -f "$file_list" -v "$cell_models" sim/fakeram_256x128.sv tb/rach_xcheck_tb.sv --top rach_xcheck_tb \
  --timescale 1ps/1ps --threads 2 --build-threads 2 --seed 1 "$@" > "$log" 2>&1
