# Doubs-XBAR: build, test and sign-off entry points
#
#   make            synthesis and placement of both levels
#   make ci         what CI runs on every landing (about 20 minutes)
#   make signoff    every level from a clean checkout to GDS, then sign-off (outside CI)
#   make model      model checking and the reference model's tests (outside CI)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
THREADS ?= 8

.PHONY: all ci ci-function ci-flow ci-early ci-floorplan ci-model signoff model clean

all: place-xbar_port place-xbar_top

-include tools/flow.mk
-include tools/top.mk
-include tools/scan.mk
-include tools/reports.mk
-include model/model.mk

# Sign-off checks that need only the sources
ci-function:
	signoff run signoff/xbar_port.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/xbar_port.function
	signoff run signoff/xbar_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/ci/xbar_top.function

ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'

ci: ci-model ci-function ci-xbar_port eqcheck-xbar_port ci-early ci-floorplan

clean:
	rm -rf $(BUILD)/*
