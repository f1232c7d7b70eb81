#!/usr/bin/env bash
# Writes an eqcheck job on standard output.
# Usage: eqcheck_job.sh [--paired|--replace] GOLDEN CANDIDATE HINTS WALL_S THREADS LIBERTY..
# Without an option the golden is a reference from gatesyn ref with its boxes
# file. With --paired both are gate netlists whose registers pair by name, and
# with --replace both are gate netlists whose registers eqcheck matches itself,
# from the reset, as in the proof against the reference.
set -euo pipefail

style=reference
case "$1" in
  --paired) style=paired; shift ;;
  --replace) style=replace; shift ;;
esac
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
# clk-pclk crossings are left to sign-off's crossing check. Every proof holds
# scan_en alone at 0, as sign-off's equiv and rtl checks do, so that a net
# that equals the old one only with scan_mode = 0 (the reset synchronizer's
# bypass) fails it.
constants="{scan_en: 0}"

# The proofs with free registers start from 16 cycles of both resets, the
# specification's minimum, and the golden may power up in any state. Each
# power-up of the candidate must then act as one of the golden, so such proofs
# chain from the RTL down.
case "$style" in
  paired)
    cat <<JOB
input_paths: ['$golden', '$candidate']
registers: paired
JOB
    ;;
  replace)
    cat <<JOB
input_paths: ['$golden', '$candidate']
mode: replace
reset: {rst_n: 0, presetn: 0}
reset_cycles: 16
JOB
    if [ "$hints" != "-" ]; then
      echo "hints: ['$hints']"
    fi
    ;;
  reference)
    # An x that the RTL writes may take any value in the netlist.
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
    ;;
esac
cat <<JOB
verilog_design1_top: 'ibisbill_act'
verilog_design2_top: 'ibisbill_act'
liberty_files: [$libraries]
clock: ['clk', 'pclk']
control_rule: off
constants: $constants
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
