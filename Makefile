# Doubs-XBAR: build, test and sign-off entry points
#
#   make            synthesis and placement of both levels
#   make ci         what CI runs on every landing
#   make signoff    every level from a clean checkout to GDS, then sign-off (outside CI)
#   make model      model checking and the reference model's tests (outside CI)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
THREADS ?= 6
SIGNOFF_CORES ?= 8

.PHONY: all ci ci-function ci-function-top ci-function-port ci-layout ci-model signoff clean

all: place-xbar_port place-xbar_top

-include tools/flow.mk
-include tools/top.mk
-include tools/scan.mk
-include tools/reports.mk
-include model/model.mk

# Sign-off checks that need only the sources, line and branch coverage among
# them. The top's mutant draw and coverage take in the partition's modules
# too, since the bench tests the partition where it stands.
ci-function: ci-function-top ci-function-port

ci-function-top:
	signoff run signoff/xbar_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/ci/xbar_top.function

ci-function-port:
	signoff run signoff/xbar_port.toml --only lock,design,bench -j 4 --out $(BUILD)/ci/xbar_port.function

ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'

# The partition through global placement with its checks, its equivalence
# proof, early sign-off at both levels and the floorplan check
# The layout flow runs its own stages in order: -j1 keeps the parallel job
# slots of the ci target out of it.
ci-layout:
	$(MAKE) -j1 ci-xbar_port
	$(MAKE) -j1 test-check-placed
	$(MAKE) -j1 equivalence-xbar_port
	$(MAKE) -j1 ci-early
	$(MAKE) -j1 ci-floorplan

# The layout runs on cores 0 to THREADS-1 and the sign-off checks beside it.
ci: ci-model
	$(MAKE) -j 3 --output-sync=target ci-function-top ci-function-port ci-layout

# From a clean checkout: both levels to GDS, sign-off of the partition, then
# of the top (which needs the partition's run), then the own checks and
# reports. Every step runs even when one before it fails.
signoff:
	$(MAKE) final-xbar_port
	$(MAKE) views-xbar_port VIEWS_FROM=final
	$(MAKE) final-xbar_top
	status=0; \
	signoff run signoff/xbar_port.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/xbar_port || status=1; \
	signoff run signoff/xbar_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/xbar_top || status=1; \
	$(MAKE) -k scan-chains-xbar_port scan-flush-xbar_port scan-chains-xbar_top scan-flush-xbar_top \
		scan-xcheck-rtl scan-xcheck-xbar_port scan-xcheck-xbar_top \
		report-gray-buses report-clocks report-flat-timing report-targets || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
