#!/bin/sh
# The counters run of release 1.1 on a copy of its RTL with a counter that
# loses an event met by a read: counters_faults.sh [OUT]. Run from the repository's root.
set -e
out=${1:-build/tests/counters_faults}
cpus=${TESTS_CPUS:-11-14}
jobs=${TESTS_JOBS:-4}
rm -rf "$out/tree"
mkdir -p "$out/tree"

# patched copy of the sources, never rtl/ itself
cp -r rtl "$out/tree/rtl"
patch -s -p1 -d "$out/tree" < tests/cases/counters_event_lost.patch

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$out/tree/rtl/#g")
tb="tb/xbar_tb_pkg.sv tb/xbar_line_card.sv tb/xbar_apb_driver.sv tb/xbar_tb.sv"

rm -rf "$out/obj"
taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" --Mdir "$out/obj" --top-module xbar_tb -o bench \
  -Itb -I"$out/tree/rtl" tb/scan/asap7_clock_gate.v "$out/tree/rtl/macro/fakeregfile_128x64.sv" $rtl $tb > "$out/build.log" 2>&1 ||
  { echo "counters_faults: the bench did not build, see $out/build.log"; exit 1; }

# Every seed must fail. The lost events show in the counts at rest, whatever
# read met them.
status=0
for seed in 1 2 3; do
  log="$out/counters_seed$seed.log"
  taskset -c "$cpus" "$out/obj/bench" +test=counters +seed=$seed +period_ns=0.888 > "$log" 2>&1 || true
  if grep -q "BENCH FAIL" "$log"; then
    echo "caught  seed $seed: $(grep -m1 "BENCH FAIL" "$log" | cut -c1-160)"
    echo "        $(grep -c "reads .* at rest, expected" "$log") counters wrong at rest"
  else
    echo "MISSED  seed $seed: no BENCH FAIL in $log"
    status=1
  fi
done
exit $status
