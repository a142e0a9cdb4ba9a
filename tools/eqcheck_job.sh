#!/bin/sh
# Job file for eqcheck: FOLDER TOP "LIBERTY FILES" CLOCK..
# The inputs lie in FOLDER/in, one folder below where eqcheck runs.
folder=$1
top=$2
libs=$(printf "'%s', " $3 | sed 's/, $//')
shift 3
clocks=$(printf "'%s', " "$@" | sed 's/, $//')
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['in/hints']
threads: 6
constants: {scan_en: 0, test_mode: 0}
control_rule: off
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck_detail.log
JOB
