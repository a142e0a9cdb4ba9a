# Slice share of the VOQ credit loop for lone cells, measured in Poppy at the
# largest lane skew that the deskew takes and at 12 ns.
#
#   make voq-loop        every seed at every skew, figures in $(LOOP_DIR)/figures.txt
#   make test-voq-loop   the figures on a run without cells and on damaged logs, which must fail

BUILD ?= build
LOOP_DIR ?= $(BUILD)/voq_loop
LOOP_TEST_DIR ?= $(BUILD)/voq_loop_test
LOOP_CPUS ?= 12-14
LOOP_JOBS ?= 3
LOOP_SKEWS_PS ?= 20000 12000
LOOP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
LOOP_CELLS ?= 200
LOOP_TIMEOUT ?= 600
LOOP_PIN = taskset -c $(LOOP_CPUS)
LOOP_FILES = tb/scan/asap7_clock_gate.v rtl/macro/fakeregfile_128x64.sv \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	tb/xbar_tb_pkg.sv tb/xbar_line_card.sv tests/cases/voq_loop_probe.sv tests/cases/voq_loop_tb.sv
LOOP_FIGURES = python3 tests/cases/voq_loop_figures.py

loop_logs = $(foreach skew,$(LOOP_SKEWS_PS),$(foreach seed,$(LOOP_SEEDS),$(LOOP_DIR)/skew$(skew)_seed$(seed).log))

# $(call loop_sim,LOG,SKEW_PS,SEED,CELLS) with files.f beside LOG. The
# simulator's exit status goes into the log, so that an assertion of the RTL
# fails the figures even when the bench itself passed.
loop_sim = status=0; $(LOOP_PIN) timeout $(LOOP_TIMEOUT) poppy sim -f $(dir $(1))files.f --top voq_loop_tb \
	--seed 1 --threads 1 --timescale 1ns/1ps +skew_ps=$(2) +seed=$(3) +cells=$(4) > $(1) 2>&1 || status=$$?; \
	echo "voq_loop: exit status $$status" >> $(1)

$(LOOP_DIR)/skew%.log: $(LOOP_DIR)/files.f
	$(call loop_sim,$@,$(word 1,$(subst _seed, ,$*)),$(word 2,$(subst _seed, ,$*)),$(LOOP_CELLS))

$(LOOP_DIR)/files.f:
	mkdir -p $(LOOP_DIR)
	printf '%s\n' $(LOOP_FILES) > $@

voq-loop:
	rm -rf $(LOOP_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(LOOP_JOBS) $(loop_logs)
	$(LOOP_FIGURES) $(LOOP_DIR)/figures.txt $(loop_logs)

# A three-cell run has to pass, and the figures have to refuse a run without
# cells, a log with one cell line damaged and one whose lanes are too close.
test-voq-loop:
	rm -rf $(LOOP_TEST_DIR) && mkdir -p $(LOOP_TEST_DIR)
	printf '%s\n' $(LOOP_FILES) > $(LOOP_TEST_DIR)/files.f
	$(call loop_sim,$(LOOP_TEST_DIR)/good.log,20000,1,3)
	$(call loop_sim,$(LOOP_TEST_DIR)/empty.log,20000,1,0)
	sed '0,/voq_loop: cell port/s/ first_lane / first lane /' $(LOOP_TEST_DIR)/good.log > $(LOOP_TEST_DIR)/damaged.log
	sed '0,/ spread 20.000 /s// spread 18.000 /' $(LOOP_TEST_DIR)/good.log > $(LOOP_TEST_DIR)/skewed.log
	@status=0; \
	if $(LOOP_FIGURES) $(LOOP_TEST_DIR)/good.txt $(LOOP_TEST_DIR)/good.log > $(LOOP_TEST_DIR)/good.out; then \
		echo "voq-loop good: PASS, $$(grep -m1 -o '[0-9]* cells.*' $(LOOP_TEST_DIR)/good.out)"; \
	else \
		status=1; echo "voq-loop good: FAIL, see $(LOOP_TEST_DIR)/good.out"; \
	fi; \
	for bad in "empty:no cells measured" "damaged:line not understood" "skewed:ns apart at the pins"; do \
		name=$${bad%%:*}; expect=$${bad#*:}; \
		if $(LOOP_FIGURES) $(LOOP_TEST_DIR)/$$name.txt $(LOOP_TEST_DIR)/$$name.log > $(LOOP_TEST_DIR)/$$name.out; then \
			status=1; echo "voq-loop $$name: PASS, the figures took a bad log"; \
		elif grep -q "$$expect" $(LOOP_TEST_DIR)/$$name.out; then \
			echo "voq-loop $$name: FAIL, as required: $$(grep -m1 -o "$$expect.*" $(LOOP_TEST_DIR)/$$name.out)"; \
		else \
			status=1; echo "voq-loop $$name: failed without '$$expect', see $(LOOP_TEST_DIR)/$$name.out"; \
		fi; \
	done; \
	exit $$status

.PHONY: voq-loop test-voq-loop
