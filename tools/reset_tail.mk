# Old cells at the tx pins after rx, tx and core resets, measured in Poppy at
# idle, light and line-rate load and in bursts to an idle output.
#
#   make reset-tail        every kind, load and seed, figures in $(TAIL_DIR)/figures.txt
#   make test-reset-tail   the figures on a run without resets and on damaged logs, which must fail

BUILD ?= build
TAIL_DIR ?= $(BUILD)/reset_tail
TAIL_TEST_DIR ?= $(BUILD)/reset_tail_test
TAIL_CPUS ?= 13-14
TAIL_JOBS ?= 2
TAIL_KINDS ?= rx tx core
TAIL_LOADS ?= idle light line burst
TAIL_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
TAIL_RESETS ?= 100
TAIL_TIMEOUT ?= 600
TAIL_PIN = taskset -c $(TAIL_CPUS)
TAIL_FILES = tb/scan/asap7_clock_gate.v rtl/macro/fakeregfile_128x64.sv \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	tb/xbar_tb_pkg.sv tb/xbar_line_card.sv tests/cases/rx_reset_tail_probe.sv tests/cases/rx_reset_tail_tb.sv
TAIL_FIGURES = python3 tests/cases/rx_reset_tail_figures.py

tail_logs = $(foreach kind,$(TAIL_KINDS),$(foreach load,$(TAIL_LOADS),$(foreach seed,$(TAIL_SEEDS),$(TAIL_DIR)/$(kind)_$(load)_seed$(seed).log)))

# $(call tail_sim,LOG,KIND,LOAD,SEED,RESETS) with files.f beside LOG. The
# simulator's exit status goes into the log, so that an assertion of the RTL
# fails the figures even when the bench itself passed.
tail_sim = status=0; $(TAIL_PIN) timeout $(TAIL_TIMEOUT) poppy sim -f $(dir $(1))files.f --top rx_reset_tail_tb \
	--seed 1 --threads 1 --timescale 1ns/1ps +kind=$(2) +load=$(3) +seed=$(4) +resets=$(5) > $(1) 2>&1 || status=$$?; \
	echo "reset_tail: exit status $$status" >> $(1)

tail_word = $(word $(2),$(subst _, ,$(1)))

$(TAIL_DIR)/%.log: $(TAIL_DIR)/files.f
	$(call tail_sim,$@,$(call tail_word,$*,1),$(call tail_word,$*,2),$(patsubst seed%,%,$(call tail_word,$*,3)),$(TAIL_RESETS))

$(TAIL_DIR)/files.f:
	mkdir -p $(TAIL_DIR)
	printf '%s\n' $(TAIL_FILES) > $@

reset-tail:
	rm -rf $(TAIL_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(TAIL_JOBS) $(tail_logs)
	$(TAIL_FIGURES) $(TAIL_DIR)/figures.txt $(tail_logs)

# A three-reset run has to pass, and the figures have to refuse a run without
# resets, a log with one reset line damaged and one cut short before its verdict.
test-reset-tail:
	rm -rf $(TAIL_TEST_DIR) && mkdir -p $(TAIL_TEST_DIR)
	printf '%s\n' $(TAIL_FILES) > $(TAIL_TEST_DIR)/files.f
	$(call tail_sim,$(TAIL_TEST_DIR)/good.log,rx,line,1,3)
	$(call tail_sim,$(TAIL_TEST_DIR)/empty.log,rx,line,1,0)
	sed '0,/reset_tail: reset rx/s/ old_after / old after /' $(TAIL_TEST_DIR)/good.log > $(TAIL_TEST_DIR)/damaged.log
	sed '/reset_tail: 3 resets measured/,$$d' $(TAIL_TEST_DIR)/good.log > $(TAIL_TEST_DIR)/cut.log
	@status=0; \
	if $(TAIL_FIGURES) $(TAIL_TEST_DIR)/good.txt $(TAIL_TEST_DIR)/good.log > $(TAIL_TEST_DIR)/good.out; then \
		echo "reset-tail good: PASS, $$(grep -m1 -o '[0-9]* resets.*' $(TAIL_TEST_DIR)/good.out)"; \
	else \
		status=1; echo "reset-tail good: FAIL, see $(TAIL_TEST_DIR)/good.out"; \
	fi; \
	for bad in "empty:no resets measured" "damaged:line not understood" "cut:verdict missing"; do \
		name=$${bad%%:*}; expect=$${bad#*:}; \
		if $(TAIL_FIGURES) $(TAIL_TEST_DIR)/$$name.txt $(TAIL_TEST_DIR)/$$name.log > $(TAIL_TEST_DIR)/$$name.out; then \
			status=1; echo "reset-tail $$name: PASS, the figures took a bad log"; \
		elif grep -q "$$expect" $(TAIL_TEST_DIR)/$$name.out; then \
			echo "reset-tail $$name: FAIL, as required: $$(grep -m1 -o "$$expect.*" $(TAIL_TEST_DIR)/$$name.out)"; \
		else \
			status=1; echo "reset-tail $$name: failed without '$$expect', see $(TAIL_TEST_DIR)/$$name.out"; \
		fi; \
	done; \
	exit $$status

.PHONY: reset-tail test-reset-tail
