#!/bin/sh
# The carry run of the 1.1 bench on the 1.1 RTL, which must pass, and on the
# carry mutant, which must fail: counter_carry.sh [OUT]. Run from the repository's root.
set -e
out=${1:-build/tests/counter_carry}
cpus=${TESTS_CPUS:-12-14}
jobs=${TESTS_JOBS:-3}
rm -rf "$out"
mkdir -p "$out/tree" "$out/mutant"

# copies of the sources, the bench with the carry run, never rtl/ or tb/ themselves
cp -r rtl tb "$out/tree/"
patch -s -p1 -d "$out/tree" < tests/cases/counter_carry_bench.patch
cp -r rtl "$out/mutant/rtl"
patch -s -p1 -d "$out/mutant" < tests/cases/counter_carry_mutant.patch
tb="$out/tree/tb/xbar_tb_pkg.sv $out/tree/tb/xbar_line_card.sv $out/tree/tb/xbar_apb_driver.sv $out/tree/tb/xbar_tb.sv"

build() {
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$2/#g")
  taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$jobs" --Mdir "$out/$1/obj" --top-module xbar_tb -o bench \
    -I"$out/tree/tb" -I"$2" tb/scan/asap7_clock_gate.v "$2/macro/fakeregfile_128x64.sv" $rtl $tb > "$out/$1/build.log" 2>&1
}

# A build that fails leaves no bench, so its run below fails too.
mkdir -p "$out/rtl"
build rtl "$out/tree/rtl" || echo "build of the RTL bench failed, see $out/rtl/build.log"
build mutant "$out/mutant/rtl" || echo "build of the mutant bench failed, see $out/mutant/build.log"

run() {
  log="$out/$1/carry.log"
  if [ -x "$out/$1/obj/bench" ]; then
    /usr/bin/time -f "wall %e s, cpu %U s user %S s system" -o "$out/$1/time.txt" \
      taskset -c "$cpus" "$out/$1/obj/bench" +test=carry +seed=1 +period_ns=0.888 > "$log" 2>&1 || true
  else
    echo "no bench built" > "$log"
  fi
}

run rtl &
run mutant &
wait

status=0
if grep -q "^BENCH PASS" "$out/rtl/carry.log"; then
  echo "passed  RTL: $(grep -m1 "at rest reads" "$out/rtl/carry.log")"
else
  echo "FAILED  RTL: $(grep -m1 "BENCH FAIL\|ERROR\|no bench" "$out/rtl/carry.log" | cut -c1-200)"
  status=1
fi
echo "        $(grep -m1 "one per" "$out/rtl/carry.log"), $(cat "$out/rtl/time.txt" 2>/dev/null)"

if grep -q "^BENCH FAIL" "$out/mutant/carry.log"; then
  echo "caught  mutant: $(grep -m1 "FAIL\|Error" "$out/mutant/carry.log" | cut -c1-200)"
else
  echo "MISSED  mutant: no BENCH FAIL in $out/mutant/carry.log"
  status=1
fi
exit $status
