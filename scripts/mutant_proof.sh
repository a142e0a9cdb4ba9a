#!/bin/sh
# Proves an ingress mutant equal to the RTL at the outputs of TOP under any
# inputs: mutant_proof.sh OUT TOP PATCH [HARNESS]
# TOP is xbar_ingress or a harness module of tests/cases that instantiates it,
# and PROOF_FILES names any other RTL that the harness needs.
# PROOF_METHOD=pdr (default) builds a miter of TOP and its mutated copy, and
# PROOF_METHOD=invariants takes the miter module of PROOF_MITER instead, which
# holds both and raises fail where an output or one of its invariants differs.
# Either miter starts from zeros. ABC's scorr reduces it by induction, and pdr
# proves what is left.
# PROOF_METHOD=equiv runs Yosys's equiv passes, with the registers named in
# PROOF_UNMATCHED left unpaired, since the mutant changes them.
# Exit 0 proved, 1 a difference found, 2 no answer.
out=$1
top=$2
patch_file=$3
harness=$4
method=${PROOF_METHOD:-pdr}
seconds=${PROOF_SECONDS:-900}
cpus=${TESTS_CPUS:-7}
name="$top with $(basename "$patch_file")"
mkdir -p "$out"

patch -s -o "$out/mutant.sv" rtl/xbar_ingress.sv "$patch_file" || exit 2
sed -i 's/^module xbar_ingress$/module xbar_ingress_mutant/' "$out/mutant.sv"
files="rtl/xbar_port_pkg.sv rtl/xbar_ingress.sv rtl/xbar_egress.sv $PROOF_FILES $out/mutant.sv"
gate=xbar_ingress_mutant
if [ -n "$harness" ]; then
  gate=${top}_mutant
  # The copy holds the harness module alone, since the file may define others
  awk "/^module $top\$/,/^endmodule/" "$harness" \
    | sed -e "s/^module $top\$/module $gate/" -e 's/^  xbar_ingress u_ingress/  xbar_ingress_mutant u_ingress/' \
    > "$out/harness_mutant.sv"
  files="$files $harness $out/harness_mutant.sv"
fi

if [ "$method" = equiv ]; then
  printf '%s\n' $PROOF_UNMATCHED > "$out/unmatched.txt"
  cat > "$out/equiv.ys" <<YS
read_slang --top $top --top $gate $files
proc
chformal -remove
opt_clean
async2sync
equiv_make -blacklist $out/unmatched.txt $top $gate equiv
hierarchy -top equiv
flatten
opt_clean
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
YS
  taskset -c "$cpus" timeout "$seconds" yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$out/equiv.log"; then
    echo "proved   $name: $(grep -B1 "Equivalence successfully proven" "$out/equiv.log" | head -1 | sed 's/^ *//')"
    exit 0
  fi
  echo "no proof for $name: $(grep -m1 "unproven\|ERROR" "$out/equiv.log" | sed 's/^ *//')"
  exit 2
fi

# Registers start at zero, as in the mutant check; x from undriven nets is 0.
if [ "$method" = invariants ]; then
  miter=$(basename "$PROOF_MITER" .sv)
  build="read_slang --top $miter $files $PROOF_MITER
hierarchy -top $miter
proc
chformal -remove"
else
  build="read_slang --top $top --top $gate $files
proc
chformal -remove
miter -equiv -flatten $top $gate miter
hierarchy -top miter"
fi
cat > "$out/miter.ys" <<YS
$build
flatten
memory_map
opt -fast
async2sync
dffunmap
techmap
aigmap
opt -fast
setundef -undriven -zero
setundef -init -zero
write_aiger -zinit $out/miter.aig
YS
taskset -c "$cpus" yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1 || exit 2

taskset -c "$cpus" timeout "$seconds" yosys-abc -c "read_aiger $out/miter.aig; print_stats; strash; scleanup; scorr -v; print_stats; write_aiger $out/reduced.aig" > "$out/scorr.log" 2>&1 || exit 2
left=$(grep "lat =" "$out/scorr.log" | tail -1 | sed 's/.*lat = *\([0-9]*\) *and = *\([0-9]*\).*/\1 \2/')
kept="$(echo "$left" | sed 's/ / registers and /') gates"

# With no register and no gate left the output is a constant, and iprove tells which
if [ "$left" = "0 0" ]; then
  taskset -c "$cpus" yosys-abc -c "read_aiger $out/reduced.aig; iprove" > "$out/iprove.log" 2>&1
  if grep -q "^UNSATISFIABLE" "$out/iprove.log"; then
    echo "proved   $name: scorr leaves the miter's output constant at 0"
    exit 0
  elif grep -q "^SATISFIABLE" "$out/iprove.log"; then
    echo "differs  $name: scorr leaves the miter's output constant at 1"
    exit 1
  fi
  echo "no answer for $name: iprove gave no verdict on the reduced miter"
  exit 2
fi

taskset -c "$cpus" timeout $((seconds + 120)) stdbuf -oL yosys-abc -c "read_aiger $out/reduced.aig; bmc3 -F 25 -T 60; pdr -v -T $seconds" > "$out/pdr.log" 2>&1
if grep -q "was asserted in frame" "$out/pdr.log"; then
  echo "differs  $name: $(grep -m1 "was asserted" "$out/pdr.log" | sed 's/ of miter.*asserted/ asserted/')"
  exit 1
elif grep -q "Property proved" "$out/pdr.log"; then
  echo "proved   $name: scorr leaves $kept, then pdr: $(grep "Property proved" "$out/pdr.log")"
  exit 0
fi
echo "no answer for $name: scorr leaves $kept, and pdr is undecided after $seconds s"
exit 2
