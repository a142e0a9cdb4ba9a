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

# From a clean checkout: both levels to GDS, sign-off of the partition, then
# of the top (which needs the partition's run), then the own checks, the
# reports and the hand-off views. Every step runs even when one before it fails.
signoff:
	$(MAKE) final-xbar_port
	$(MAKE) views-xbar_port VIEWS_FROM=final
	$(MAKE) final-xbar_top
	status=0; \
	signoff run signoff/xbar_port.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/xbar_port || status=1; \
	signoff run signoff/xbar_top.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/xbar_top || status=1; \
	$(MAKE) -k -j 4 scan-chains-xbar_port scan-flush-xbar_port scan-chains-xbar_top scan-flush-xbar_top \
		scan-enable-bad-xbar_port scan-xcheck-rtl scan-xcheck-xbar_port scan-xcheck-xbar_top \
		report-gray-buses report-clocks report-flat-timing report-targets handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
