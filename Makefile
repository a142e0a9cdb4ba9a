# Doubs-XBAR build, test and sign-off entry points

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
THREADS ?= 6
SIGNOFF_CORES ?= 8
# --record for a release run, which writes its figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: all ci ci-function ci-function-top ci-coverage ci-function-port ci-mutants ci-model ci-layout ci-layout-port \
	ci-layout-synth-top ci-layout-port-checks ci-layout-top signoff clean

all: place-xbar_port place-xbar_top

-include tools/flow.mk
-include tools/top.mk
-include tools/scan.mk
-include tools/reports.mk
-include tools/handoff.mk
-include tools/tests.mk
-include tools/loop.mk
-include tools/reset_tail.mk
-include model/model.mk

# CI lanes, each pinned to cores of its own. The compile of each bench is one
# long single-threaded step, and signoff runs a second compile only beside the
# first when it has slots for both, so the top's bench, its coverage and the
# partition's bench run as separate calls. The mutant lane is the largest
# because its runs are the one part that spreads over many cores.
CI_MUTANT_CPUS ?= 0-6
CI_BENCH_CPUS ?= 7-8
CI_COVERAGE_CPUS ?= 9-10
CI_PORT_CPUS ?= 11
CI_LAYOUT_CPUS ?= 12-14
cpu_count = $(shell echo $(1) | awk -F- '{ print ($$2 == "" ? 1 : $$2 - $$1 + 1) }')

# Sign-off checks that need only the sources, line and branch coverage among
# them. The top's mutant draw and coverage take in the partition's modules
# too, since the bench tests the partition where it stands.
ci-function: ci-function-top ci-coverage ci-mutants ci-function-port

ci-function-top:
	taskset -c $(CI_BENCH_CPUS) signoff run signoff/xbar_top.toml --only lock,design,bench \
		-j $(call cpu_count,$(CI_BENCH_CPUS)) --out $(BUILD)/ci/xbar_top.function

ci-coverage:
	taskset -c $(CI_COVERAGE_CPUS) signoff run signoff/xbar_top.toml --only coverage \
		-j $(call cpu_count,$(CI_COVERAGE_CPUS)) --out $(BUILD)/ci/xbar_top.coverage

ci-mutants:
	taskset -c $(CI_MUTANT_CPUS) signoff run signoff/xbar_top.toml --only mutants \
		-j $(call cpu_count,$(CI_MUTANT_CPUS)) --out $(BUILD)/ci/xbar_top.mutants

ci-function-port:
	taskset -c $(CI_PORT_CPUS) signoff run signoff/xbar_port.toml --only lock,design,bench \
		-j $(call cpu_count,$(CI_PORT_CPUS)) --out $(BUILD)/ci/xbar_port.function

ci-model:
	taskset -c $(CI_PORT_CPUS) python3 -m unittest discover -s model -p 'test_*.py'
	$(MAKE) --no-print-directory test-sram-model SRAM_MODEL_CPUS=$(CI_PORT_CPUS)

# The partition through global placement with its checks, its equivalence
# proof, early sign-off at both levels and the floorplan check. Each flow call
# runs with -j1, because the flow's own stages must run in order. The
# partition's checks and the top's placement share only files that neither
# writes, so they run side by side once the partition is placed.
CI_LAYOUT = -j1 --no-print-directory CPUS=$(CI_LAYOUT_CPUS) THREADS=$(call cpu_count,$(CI_LAYOUT_CPUS))

ci-layout: ci-layout-port-checks ci-layout-top

ci-layout-port:
	$(MAKE) $(CI_LAYOUT) ci-xbar_port

ci-layout-synth-top:
	$(MAKE) $(CI_LAYOUT) synth-xbar_top

ci-layout-port-checks: ci-layout-port
	$(MAKE) $(CI_LAYOUT) -o ci-xbar_port test-check-placed equivalence-xbar_port early-ci-xbar_port

ci-layout-top: ci-layout-port ci-layout-synth-top
	$(MAKE) $(CI_LAYOUT) ci-floorplan early-xbar_top

ci:
	$(MAKE) -j 9 --output-sync=target ci-model ci-mutants ci-function-top ci-coverage ci-function-port \
		ci-layout-port-checks ci-layout-top

# From a clean checkout: the partition and the top to their routed layouts
# and GDS, sign-off of the partition, then of the top (which needs the
# partition's run), then the own checks, the reports, the hand-off views and
# the slice's abstract. Every step runs even when one before it fails.
signoff:
	$(MAKE) final-xbar_port
	$(MAKE) views-xbar_port VIEWS_FROM=final
	$(MAKE) final-xbar_top
	status=0; \
	signoff run signoff/xbar_port.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/xbar_port || status=1; \
	signoff run signoff/xbar_top.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/xbar_top || status=1; \
	$(MAKE) -k -j 4 scan-chains-xbar_port scan-flush-xbar_port scan-chains-xbar_top scan-flush-xbar_top \
		scan-enable-bad-xbar_port scan-xcheck-rtl scan-xcheck-xbar_port scan-xcheck-xbar_top \
		test-sram-model \
		report-gray-buses report-clocks report-flat-timing report-targets report-sram-clocks handoff || status=1; \
	$(MAKE) compare-abstract test-compare-abstract || status=1; \
	exit $$status

# The fraction of core cycles in which each SRAM clock pin rises, from the
# top's sign-off power run (its final netlist and the workload's activity)
.PHONY: report-sram-clocks
report-sram-clocks:
	$(PYTHON) scripts/sram_clock_activity.py --netlist $(BUILD)/signoff/xbar_top/layout/final.v \
		--activity $(BUILD)/signoff/xbar_top/activity/activity.tcl --out $(BUILD)/reports/sram_clocks.txt

# The slice's abstract against release 1.1's: outline, pins and obstructions of
# the hand-off LEF must equal the digest of release 1.1's, so that chip
# integration keeps its abstract
ABSTRACT_DIGEST := runs/abstract_xbar_top_release_1_1.txt
.PHONY: compare-abstract test-compare-abstract
compare-abstract:
	$(PYTHON) scripts/compare_abstract.py --lef $(BUILD)/handoff/xbar_top/xbar_top.lef --digest $(ABSTRACT_DIGEST) \
		--out $(BUILD)/reports/compare_abstract.txt

# The same on a copy with one pin a track off, which must fail
test-compare-abstract:
	mkdir -p $(BUILD)/test_abstract
	$(PYTHON) tests/cases/abstract_moved_pin.py $(BUILD)/handoff/xbar_top/xbar_top.lef $(BUILD)/test_abstract/moved.lef
	if $(PYTHON) scripts/compare_abstract.py --lef $(BUILD)/test_abstract/moved.lef --digest $(ABSTRACT_DIGEST) \
		> $(BUILD)/test_abstract/report.txt; then echo "FAIL test-compare-abstract: a moved pin passed"; exit 1; fi
	grep -q "^pins_sha256 *differs" $(BUILD)/test_abstract/report.txt
	echo "PASS test-compare-abstract: $$(grep '^pins_sha256' $(BUILD)/test_abstract/report.txt | cut -c1-40)"

# The counters run on a copy of the RTL whose counter loses an event met by a
# read: every seed must fail (seed 3 does not, a listed miss)
.PHONY: test-counters-faults
test-counters-faults:
	sh tests/cases/counters_faults.sh $(BUILD)/tests/counters_faults

# The carry of a counter into its upper half: a bench run outside sign-off's
# twelve (70,000 cells, about 113 s) on the RTL and on the carry mutant
.PHONY: test-counter-carry
test-counter-carry:
	sh tests/cases/counter_carry.sh $(BUILD)/tests/counter_carry

clean:
	rm -rf $(BUILD)/*
