# Chain traces, flushes and reset X checks

BUILD ?= build
SCAN_BUILD := $(BUILD)/scan
SCAN_CPUS ?= 13-14
SCAN_THREADS ?= 2
SCAN_PIN = taskset -c $(SCAN_CPUS)
SCAN_PYTHON ?= python3

SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
	$(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
SCAN_PORT_FILES := $(shell $(SCAN_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/xbar_port.json"))["files"]))')
SCAN_TOP_FILES := $(shell $(SCAN_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-chains-xbar_port scan-flush-xbar_port scan-flush-bad-xbar_port scan-chains-xbar_top scan-flush-xbar_top \
	scan-flush-bad-xbar_top scan-enable-bad-xbar_port \
	scan-xcheck-rtl scan-xcheck-bad scan-xcheck-xbar_port scan-xcheck-xbar_top

# Stitched netlists: the final one where the layout got that far, else the
# placed one that the place stage writes. The stitching log is the clock tree
# step's either way, so a placed netlist holds no chains yet.
SCAN_PORT_NETLIST ?= $(firstword $(wildcard $(BUILD)/xbar_port/results/asap7/xbar_port/base/6_final.v) \
	$(BUILD)/xbar_port/place/xbar_port.v)
SCAN_PORT_LOG ?= $(BUILD)/xbar_port/logs/asap7/xbar_port/base/4_1_cts.log
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/xbar_top/results/asap7/xbar_top/base/6_final.v) \
	$(BUILD)/xbar_top/place/xbar_top.v)
SCAN_TOP_LOG ?= $(BUILD)/xbar_top/logs/asap7/xbar_top/base/4_1_cts.log

scan_need = test -s $(1) || { echo "scan: no $(2) at $(1)"; exit 1; }

# Chain traces
SCAN_CHAINS := $(SCAN_BUILD)/chains
scan-chains-xbar_port: $(SCAN_CHAINS)/xbar_port.expect
scan-chains-xbar_top: $(SCAN_CHAINS)/xbar_top.expect

$(SCAN_CHAINS)/xbar_port.expect: $(wildcard $(SCAN_PORT_NETLIST)) scripts/scan_chains.py
	@$(call scan_need,$(SCAN_PORT_NETLIST),stitched partition netlist)
	mkdir -p $(SCAN_CHAINS)
	$(SCAN_PIN) $(SCAN_PYTHON) scripts/scan_chains.py --netlist $(SCAN_PORT_NETLIST) --top xbar_port --chains 2 \
		--stitch-log $(SCAN_PORT_LOG) --expect $@.tmp --report $(SCAN_CHAINS)/xbar_port.rpt
	mv $@.tmp $@

# The chain trace must reject a scan flop whose SE does not follow scan_en
scan-enable-bad-xbar_port:
	@$(call scan_need,$(SCAN_PORT_NETLIST),stitched partition netlist)
	mkdir -p $(SCAN_CHAINS)/enable_bad
	$(SCAN_PYTHON) tests/cases/scan_enable_tied.py --netlist $(SCAN_PORT_NETLIST) --out $(SCAN_CHAINS)/enable_bad/xbar_port.v
	! $(SCAN_PIN) $(SCAN_PYTHON) scripts/scan_chains.py --netlist $(SCAN_CHAINS)/enable_bad/xbar_port.v --top xbar_port \
		--chains 2 --expect $(SCAN_CHAINS)/enable_bad/expect --report $(SCAN_CHAINS)/enable_bad/report \
		> $(SCAN_CHAINS)/enable_bad/trace.log 2>&1
	grep -q "SE does not follow scan_en" $(SCAN_CHAINS)/enable_bad/trace.log

# The top's chains 2N and 2N+1 run through partition N, so the partition's
# stitching log counts them too.
SCAN_TOP_PORT_LOGS = $(foreach port,0 1 2 3 4 5 6 7,--stitch-log $(shell expr 2 \* $(port))=$(SCAN_PORT_LOG))
$(SCAN_CHAINS)/xbar_top.expect: scripts/scan_chains.py $(wildcard $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST))
	@$(call scan_need,$(SCAN_TOP_NETLIST),stitched top netlist)
	@$(call scan_need,$(SCAN_PORT_NETLIST),stitched partition netlist)
	mkdir -p $(SCAN_CHAINS)
	$(SCAN_PIN) $(SCAN_PYTHON) scripts/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PORT_NETLIST) --top xbar_top \
		--chains 20 $(SCAN_TOP_PORT_LOGS) --stitch-log $(SCAN_TOP_LOG) --expect $@.tmp --report $(SCAN_CHAINS)/xbar_top.rpt
	mv $@.tmp $@

# Cell models, run-time copies outside the repository. Verilator takes the
# functions of the kit's Liberty; poppy takes the kit's own models, which
# exist for RVT only, so the other flavours are renamed copies.
SCAN_CELLS := $(SCAN_BUILD)/cells/asap7_cells.v
$(SCAN_CELLS):
	mkdir -p $(dir $@)
	$(SCAN_PIN) yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
		> $(dir $@)/yosys.log 2>&1

SCAN_KIT_MODELS := $(SCAN_BUILD)/cells/kit/done
$(SCAN_KIT_MODELS):
	mkdir -p $(dir $@)
	for file in $(SCAN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
		cp $$file $(dir $@); \
		for flavour in L SL; do \
			sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file \
				> $(dir $@)/$$(basename $$file .v)_$$flavour.v; \
		done; \
	done
	touch $@
SCAN_KIT_FILES = $(wildcard $(SCAN_BUILD)/cells/kit/*.v)

# Flushes. Each macro is one shell command that fails with the flush:
# $(call scan_flush_*,NAME,FILES,EXPECT[,DEFINES]) runs in $(SCAN_FLUSH)/NAME.
SCAN_FLUSH := $(SCAN_BUILD)/flush
SCAN_VERILATOR = verilator --binary --timing -j $(SCAN_THREADS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN --top-module scan_flush_tb

scan_expect = rm -rf $(SCAN_FLUSH)/$(1) && mkdir -p $(SCAN_FLUSH)/$(1) && cp $(2) $(SCAN_FLUSH)/$(1)/expect.txt

scan_flush_verilator = $(call scan_expect,$(1),$(3)) && \
	$(SCAN_PIN) $(SCAN_VERILATOR) $(4) --Mdir $(SCAN_FLUSH)/$(1)/obj $(SCAN_CELLS) tb/scan/asap7_clock_gate.v $(2) \
		tb/scan/scan_flush_tb.sv > $(SCAN_FLUSH)/$(1)/build.log 2>&1 && \
	$(SCAN_PIN) $(SCAN_FLUSH)/$(1)/obj/Vscan_flush_tb +verilator+rand+reset+2 +expect=$(SCAN_FLUSH)/$(1)/expect.txt \
		> $(SCAN_FLUSH)/$(1)/flush.log 2>&1

scan_flush_poppy = $(call scan_expect,$(1),$(3)) && \
	$(SCAN_PIN) poppy sim --top scan_flush_tb --threads $(SCAN_THREADS) --seed 1 --timescale 1ns/1ps -nospecify $(4) \
		$(SCAN_KIT_FILES) $(2) tb/scan/scan_flush_tb.sv +expect=$(SCAN_FLUSH)/$(1)/expect.txt \
		> $(SCAN_FLUSH)/$(1)/flush.log 2>&1

scan_flush_show = { grep '^scan:' $(SCAN_FLUSH)/$(1)/flush.log || tail -20 $(SCAN_FLUSH)/$(1)/*.log; }

scan-flush-xbar_port: $(SCAN_CHAINS)/xbar_port.expect $(SCAN_CELLS) $(SCAN_KIT_MODELS)
	$(call scan_flush_verilator,xbar_port,$(SCAN_PORT_NETLIST),$<) || { $(call scan_flush_show,xbar_port); exit 1; }
	$(call scan_flush_show,xbar_port)
	$(call scan_flush_poppy,xbar_port_4state,$(SCAN_PORT_NETLIST),$<) || \
		{ $(call scan_flush_show,xbar_port_4state); exit 1; }
	$(call scan_flush_show,xbar_port_4state)

# Verilator needs over a quarter of an hour to build the top with eight
# partitions, so it runs only on request.
SCAN_TOP_FLUSH_FILES = $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST) rtl/macro/fakeregfile_128x64.sv
scan-flush-xbar_top: $(SCAN_CHAINS)/xbar_top.expect $(SCAN_CELLS) $(SCAN_KIT_MODELS)
	$(call scan_flush_poppy,xbar_top_4state,$(SCAN_TOP_FLUSH_FILES),$<,-DSCAN_TOP) || \
		{ $(call scan_flush_show,xbar_top_4state); exit 1; }
	$(call scan_flush_show,xbar_top_4state)
ifeq ($(SCAN_TOP_VERILATOR),1)
	$(call scan_flush_verilator,xbar_top,$(SCAN_TOP_FLUSH_FILES),$<,-DSCAN_TOP) || \
		{ $(call scan_flush_show,xbar_top); exit 1; }
	$(call scan_flush_show,xbar_top)
endif

# The flush must reject a chain with two flops swapped and one with an open SI
SCAN_BAD := swap open
scan-flush-bad-xbar_port: $(SCAN_CHAINS)/xbar_port.expect $(SCAN_CELLS) $(SCAN_KIT_MODELS)
	for mutation in $(SCAN_BAD); do \
		$(SCAN_PIN) $(SCAN_PYTHON) tests/cases/scan_break_chain.py --netlist $(SCAN_PORT_NETLIST) \
			--report $(SCAN_CHAINS)/xbar_port.rpt --mutation $$mutation --out $(SCAN_FLUSH)/bad_$$mutation.v || exit 1; \
	done
	for mutation in $(SCAN_BAD); do \
		for simulator in verilator poppy; do \
			name=bad_$${mutation}_$$simulator; \
			if [ $$simulator = verilator ]; then \
				( $(call scan_flush_verilator,$$name,$(SCAN_FLUSH)/bad_$$mutation.v,$<) ); \
			else \
				( $(call scan_flush_poppy,$$name,$(SCAN_FLUSH)/bad_$$mutation.v,$<) ); \
			fi && { echo "scan: $$simulator passed a netlist with a $$mutation fault"; exit 1; }; \
			grep -q 'chains failed the flush' $(SCAN_FLUSH)/$$name/flush.log || \
				{ echo "scan: $$simulator ended the $$mutation case without a verdict"; exit 1; }; \
			echo "$$name:"; grep '^scan:' $(SCAN_FLUSH)/$$name/flush.log | tail -3; \
		done; \
	done

# The top's flush must reject the same faults in one of its own chains, and
# only that chain may fail.
SCAN_TOP_BAD_CHAIN := 16
scan-flush-bad-xbar_top: $(SCAN_CHAINS)/xbar_top.expect $(SCAN_KIT_MODELS)
	mkdir -p $(SCAN_FLUSH)
	for mutation in $(SCAN_BAD); do \
		$(SCAN_PIN) $(SCAN_PYTHON) tests/cases/scan_break_chain.py --netlist $(SCAN_TOP_NETLIST) \
			--report $(SCAN_CHAINS)/xbar_top.rpt --chain $(SCAN_TOP_BAD_CHAIN) --mutation $$mutation \
			--out $(SCAN_FLUSH)/bad_top_$$mutation.v || exit 1; \
	done
	for mutation in $(SCAN_BAD); do \
		name=bad_top_$${mutation}_poppy; \
		( $(call scan_flush_poppy,$$name,$(subst $(SCAN_TOP_NETLIST),$(SCAN_FLUSH)/bad_top_$$mutation.v,$(SCAN_TOP_FLUSH_FILES)),$<,-DSCAN_TOP) ) && \
			{ echo "scan: poppy passed a top netlist with a $$mutation fault"; exit 1; }; \
		grep -q 'scan: 1 of 20 chains failed the flush' $(SCAN_FLUSH)/$$name/flush.log && \
			grep -q '^scan: chain $(SCAN_TOP_BAD_CHAIN) cycle' $(SCAN_FLUSH)/$$name/flush.log || \
			{ echo "scan: the $$mutation case did not fail on chain $(SCAN_TOP_BAD_CHAIN) alone"; \
				$(call scan_flush_show,$$name); exit 1; }; \
		echo "$$name:"; grep '^scan: chain $(SCAN_TOP_BAD_CHAIN) ' $(SCAN_FLUSH)/$$name/flush.log | tail -1; \
		grep -o 'scan: .* chains failed the flush' $(SCAN_FLUSH)/$$name/flush.log; \
	done

# Control outputs known after reset, in four states. The design's own
# assertions are left out: they fire on the unknown reset of the first core
# cycles, before the reset synchronizers hold 0.
SCAN_XCHECK := $(SCAN_BUILD)/xcheck
SCAN_TOP_SIM_FILES = tb/scan/asap7_clock_gate.v $(SCAN_TOP_FILES) rtl/macro/fakeregfile_128x64.sv
scan_xcheck = mkdir -p $(SCAN_XCHECK)/$(1) && \
	$(SCAN_PIN) poppy sim --top reset_xcheck_tb --threads $(SCAN_THREADS) --seed 1 --timescale 1ns/1ps --no-assert \
		$(3) $(2) tb/scan/reset_xcheck_tb.sv > $(SCAN_XCHECK)/$(1)/xcheck.log 2>&1
scan_xcheck_show = grep -h 'xcheck: ' $(SCAN_XCHECK)/$(1)/xcheck.log | tail -3

scan-xcheck-rtl:
	$(call scan_xcheck,xbar_port_rtl,$(SCAN_PORT_FILES),) || { $(call scan_xcheck_show,xbar_port_rtl); exit 1; }
	$(call scan_xcheck_show,xbar_port_rtl)
	$(call scan_xcheck,xbar_top_rtl,$(SCAN_TOP_SIM_FILES),-DXCHECK_TOP) || { $(call scan_xcheck_show,xbar_top_rtl); exit 1; }
	$(call scan_xcheck_show,xbar_top_rtl)

SCAN_BAD_RTL := $(SCAN_XCHECK)/bad_rtl
scan-xcheck-bad:
	$(SCAN_PIN) $(SCAN_PYTHON) tests/cases/xcheck_unreset_register.py --source rtl/xbar_tx_lanes.sv \
		--register 'lane_valid[lane]' --out $(SCAN_BAD_RTL)
	if $(call scan_xcheck,xbar_port_bad,$(subst rtl/xbar_tx_lanes.sv,$(SCAN_BAD_RTL)/xbar_tx_lanes.sv,$(SCAN_PORT_FILES)),); then \
		echo "xcheck: the partition passed with a valid register without reset"; exit 1; fi
	$(call scan_xcheck_show,xbar_port_bad)
	if $(call scan_xcheck,xbar_top_bad,$(patsubst %rtl/xbar_tx_lanes.sv,$(SCAN_BAD_RTL)/xbar_tx_lanes.sv,$(SCAN_TOP_SIM_FILES)),-DXCHECK_TOP); then \
		echo "xcheck: the top passed with a valid register without reset"; exit 1; fi
	$(call scan_xcheck_show,xbar_top_bad)

scan-xcheck-xbar_port: $(SCAN_KIT_MODELS)
	@$(call scan_need,$(SCAN_PORT_NETLIST),stitched partition netlist)
	$(call scan_xcheck,xbar_port_netlist,-nospecify $(SCAN_KIT_FILES) $(SCAN_PORT_NETLIST),) || \
		{ $(call scan_xcheck_show,xbar_port_netlist); exit 1; }
	$(call scan_xcheck_show,xbar_port_netlist)

scan-xcheck-xbar_top: $(SCAN_KIT_MODELS)
	@$(call scan_need,$(SCAN_TOP_NETLIST),stitched top netlist)
	@$(call scan_need,$(SCAN_PORT_NETLIST),stitched partition netlist)
	$(call scan_xcheck,xbar_top_netlist,-nospecify $(SCAN_KIT_FILES) $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST) \
		rtl/macro/fakeregfile_128x64.sv,-DXCHECK_TOP) || { $(call scan_xcheck_show,xbar_top_netlist); exit 1; }
	$(call scan_xcheck_show,xbar_top_netlist)
