#!/bin/sh
# Runs the bench with the broken APB requester of tests/cases and expects each
# of its new checks to fail: bench_faults.sh [OUT]
set -e
out=${1:-build/tests/bench_faults}
cpus=${TESTS_CPUS:-7-10}
jobs=${TESTS_JOBS:-4}
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
tb="tb/xbar_tb_pkg.sv tb/xbar_line_card.sv tests/cases/xbar_apb_driver_faults.sv tb/xbar_tb.sv"

[ -x "$out/obj/bench" ] || taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" --Mdir "$out/obj" --top-module xbar_tb -o bench \
  -Itb -Irtl rtl/macro/fakeregfile_128x64.sv $rtl $tb > "$out/build.log" 2>&1

# fault, run, and the line that must appear
status=0
while read -r fault test expect; do
  log="$out/$fault.log"
  # The RTL's own assertions may fire on the same edge; the error limit keeps
  # the run going so that the bench's check is seen on its own.
  taskset -c "$cpus" "$out/obj/bench" +verilator+error+limit+20 +test="$test" +fault="$fault" +period_ns=0.888 \
    > "$log" 2>&1 || true
  if grep -q "$expect" "$log" && grep -q "BENCH FAIL" "$log"; then
    echo "caught  $fault: $(grep -m1 "$expect" "$log" | cut -c1-120)"
  else
    echo "MISSED  $fault: no '$expect' in $log"
    status=1
  fi
done <<CASES
enable_pulse apb apb_pready high outside an access phase
write_data apb right after a write of
CASES
exit $status
