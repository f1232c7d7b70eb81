#!/usr/bin/env bash
# Writes an eqcheck job on standard output.
# Usage: eqcheck_job.sh [--paired] GOLDEN CANDIDATE HINTS WALL_S THREADS LIBERTY..
# Without --paired the golden is a reference from gatesyn ref with its boxes
# file; with it both are gate netlists whose registers pair by name.
set -euo pipefail

paired=0
if [ "$1" = "--paired" ]; then
  paired=1
  shift
fi
golden=$1
candidate=$2
hints=$3
wall=$4
threads=$5
shift 5

libraries=""
for library in "$@"; do
  libraries="${libraries:+$libraries, }'$library'"
done

# Both clocks are listed, so control_rule is off: glitches and the
# clk-pclk crossings are left to sign-off's crossing check. The proof runs
# in functional mode, with scan_en and scan_mode held at 0.
if [ "$paired" -eq 1 ]; then
  cat <<JOB
input_paths: ['$golden', '$candidate']
registers: paired
JOB
else
  # The reference proof starts from 16 cycles of both resets, the
  # specification's minimum, and an x that the RTL writes may take any value
  # in the netlist.
  cat <<JOB
input_paths:
  - ['$golden', '$golden.boxes']
  - ['$candidate', '$golden.boxes']
mode: replace
golden_x: dont_care
coarse_cells: true
reset: {rst_n: 0, presetn: 0}
reset_cycles: 16
hints: ['$hints']
JOB
fi
cat <<JOB
verilog_design1_top: 'ibisbill_act'
verilog_design2_top: 'ibisbill_act'
liberty_files: [$libraries]
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
