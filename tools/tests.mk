# Proofs of the mutants that no pin of the slice shows, and the bench's own
# fault cases. eqcheck runs first; where it gives no answer, ABC's scorr and
# pdr, or Yosys's equiv passes, stand in (scripts/mutant_proof.sh), and a
# proof that neither decides is a miss.
#
#   make proof-mutants      eqcheck, then the open tools, for every mutant below
#   make eqcheck-NAME       eqcheck alone (top94, top97, top97buffer, port16)
#   make open-NAME          the open tools alone
#   make proof-faults       xbar_credit_pair with mutant 97's patch, which has to differ
#   make bench-faults       the bench with tests/cases/xbar_apb_driver_faults.sv

BUILD ?= build
TESTS_DIR ?= $(BUILD)/tests
TESTS_CPUS ?= 7-10
TESTS_THREADS ?= 4
TESTS_EQ_BUDGET ?= 600
TESTS_PIN = taskset -c $(TESTS_CPUS)
TESTS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TESTS_LIBS := $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz,\
	$(TESTS_NLDM)/asap7sc7p5t_$(group))

# Each mutant: the unit proved, the patch of rtl/xbar_ingress.sv, the harness
# that holds the unit (none for the ingress itself) and other RTL it needs, its
# resets and its clock, and how the open tools prove it. NAME_method=invariants
# proves NAME_miter instead, which adds the invariants that the proof needs.
TESTS_MUTANTS := top94 top97 top97buffer port16
top94_unit := xbar_ingress
top94_method := equiv
top94_unmatched := end_received
top94_patch := tests/cases/mutant_top94_end_received.patch
top94_reset := {core_rst_n: 0, rst_n: 0, tx_rst_n: 0}
top94_clock := clk
top97_unit := xbar_ingress_use
top97_method := pdr
top97_miter := tests/cases/proof_top97_miter.sv
top97_patch := tests/cases/mutant_top97_ing_dest.patch
top97_harness := tests/cases/proof_ingress_use.sv
top97_reset := {core_rst_n: 0, rst_n: 0, tx_rst_n: 0}
top97_clock := clk
top97buffer_unit := xbar_ingress_buffer
top97buffer_method := invariants
top97buffer_miter := tests/cases/proof_top97_buffer_miter.sv
top97buffer_patch := tests/cases/mutant_top97_ing_dest.patch
top97buffer_harness := tests/cases/proof_ingress_buffer.sv
top97buffer_files := rtl/xbar_input_buffer.sv rtl/xbar_buffer_ram.sv
top97buffer_reset := {core_rst_n: 0, rst_n: 0, tx_rst_n: 0, buffer_rst_n: 0}
top97buffer_clock := clk
port16_unit := xbar_credit_pair
port16_method := pdr
port16_miter := tests/cases/proof_port16_miter.sv
port16_patch := tests/cases/mutant_port16_returned_valid.patch
port16_harness := tests/cases/proof_credit_pair.sv
port16_reset := {core_reset_n: 0, rx_rst_core_n: 0, tx_rst_core_n: 0}
port16_clock := core_clk

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with the inputs one below.
tests_real := $(shell realpath -m $(TESTS_DIR))
tests_sources = rtl/xbar_port_pkg.sv $(1) rtl/xbar_egress.sv $($(2)_files) $($(2)_harness)

eqcheck-%:
	mkdir -p $(tests_real)/eqcheck/$*/in
	patch -s -o $(tests_real)/eqcheck/$*/in/xbar_ingress.sv rtl/xbar_ingress.sv $($*_patch)
	$(TESTS_PIN) gatesyn ref --top $($*_unit) -o $(tests_real)/eqcheck/$*/in/ref.v \
		$(call tests_sources,rtl/xbar_ingress.sv,$*) > $(tests_real)/eqcheck/$*/ref.log 2>&1
	$(TESTS_PIN) gatesyn --top $($*_unit) $(addprefix --lib ,$(TESTS_LIBS)) --threads $(TESTS_THREADS) \
		--same-polarity -o $(tests_real)/eqcheck/$*/in/net.v \
		$(call tests_sources,$(tests_real)/eqcheck/$*/in/xbar_ingress.sv,$*) > $(tests_real)/eqcheck/$*/synth.log 2>&1
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$($*_unit)'" "verilog_design2_top: '$($*_unit)'" \
		"liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(TESTS_LIBS),'$(lib)'))]" \
		"mode: reset" "reset: $($*_reset)" "reset_cycles: 2" "unset_registers: coupled" \
		"golden_x: free" "coarse_cells: true" "clock: ['$($*_clock)']" \
		"threads: $(TESTS_THREADS)" "budget_wall_s: $(TESTS_EQ_BUDGET)" "report_json: report.json" "log_file: eqcheck_detail.log" \
		> $(tests_real)/eqcheck/$*/job.yaml
	cd $(tests_real)/eqcheck/$* && $(TESTS_PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; grep -m1 "Verdict" eqcheck.log; exit $$status

open-%:
	TESTS_CPUS=$(firstword $(subst -, ,$(TESTS_CPUS))) PROOF_METHOD=$($*_method) PROOF_UNMATCHED="$($*_unmatched)" \
		PROOF_MITER=$($*_miter) PROOF_FILES="$($*_files)" scripts/mutant_proof.sh $(TESTS_DIR)/open/$* $($*_unit) $($*_patch) $($*_harness)

proof-mutants:
	@for mutant in $(TESTS_MUTANTS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck-$$mutant && continue; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) open-$$mutant || exit 1; \
	done

proof-faults:
	TESTS_CPUS=$(firstword $(subst -, ,$(TESTS_CPUS))) \
		scripts/mutant_proof.sh $(TESTS_DIR)/open/faults xbar_credit_pair $(top97_patch) $(port16_harness); \
		test $$? -eq 1

bench-faults:
	TESTS_CPUS=$(TESTS_CPUS) scripts/bench_faults.sh $(TESTS_DIR)/bench_faults

comma := ,

.PHONY: proof-mutants proof-faults bench-faults

# SRAM model against its Liberty view, and the buffer RAM's gated SRAM clocks.
# The model in rtl/macro has to pass, and a copy whose read data follows every
# rclk edge, ren or not, has to fail on that. A run that ends without the
# bench's verdict fails the target either way. patch won't write through the
# build folder's link, hence the real path.
SRAM_MODEL_DIR := $(tests_real)/sram_model
SRAM_MODEL_CPUS ?= 12-14
SRAM_MODEL_SEED ?= 1
SRAM_MODEL_TIMEOUT ?= 120
SRAM_MODEL_PIN = taskset -c $(SRAM_MODEL_CPUS)
SRAM_MODEL_FILES := tb/scan/asap7_clock_gate.v rtl/xbar_clock_gate.sv rtl/xbar_buffer_ram.sv tests/cases/sram_model_tb.sv

# $(call sram_model_sim,RUN,MODEL) leaves RUN.f and RUN.log
sram_model_sim = printf '%s\n' $(2) $(SRAM_MODEL_FILES) > $(SRAM_MODEL_DIR)/$(1).f && \
	$(SRAM_MODEL_PIN) timeout $(SRAM_MODEL_TIMEOUT) poppy sim -f $(SRAM_MODEL_DIR)/$(1).f --top sram_model_tb \
		--seed $(SRAM_MODEL_SEED) --threads 1 --timescale 1ns/1ps > $(SRAM_MODEL_DIR)/$(1).log 2>&1
sram_model_show = grep -m1 -o 'sram_model: .*' $(SRAM_MODEL_DIR)/$(1).log || tail -3 $(SRAM_MODEL_DIR)/$(1).log

test-sram-model:
	rm -rf $(SRAM_MODEL_DIR) && mkdir -p $(SRAM_MODEL_DIR)
	patch -s -o $(SRAM_MODEL_DIR)/fakeregfile_128x64.sv rtl/macro/fakeregfile_128x64.sv \
		tests/cases/sram_model_read_without_ren.patch
	@status=0; \
	if $(call sram_model_sim,good,rtl/macro/fakeregfile_128x64.sv) && \
		grep -q 'sram_model: PASS' $(SRAM_MODEL_DIR)/good.log; then \
		echo "sram-model good: PASS"; \
		grep -h 'sram_model: \(model\|buffer\) ' $(SRAM_MODEL_DIR)/good.log; \
	else \
		status=1; echo "sram-model good: FAIL, see $(SRAM_MODEL_DIR)/good.log"; \
		$(call sram_model_show,good); \
	fi; \
	if $(call sram_model_sim,bad,$(SRAM_MODEL_DIR)/fakeregfile_128x64.sv); then \
		status=1; echo "sram-model bad: PASS, the bench missed read data that changes without ren"; \
	elif grep -q 'sram_model: FAIL' $(SRAM_MODEL_DIR)/bad.log && \
		grep -q 'sram_model: model: rdata_out changed .* without ren_in' $(SRAM_MODEL_DIR)/bad.log; then \
		echo "sram-model bad: FAIL, as required: $$(grep -m1 -o 'rdata_out changed .* without ren_in' $(SRAM_MODEL_DIR)/bad.log)"; \
	else \
		status=1; echo "sram-model bad: no verdict on read data without ren, see $(SRAM_MODEL_DIR)/bad.log"; \
		$(call sram_model_show,bad); \
	fi; \
	exit $$status

.PHONY: test-sram-model
