# Synthesis of both levels, and the partition's layout

BUILD ?= build
THREADS ?= 6
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PIN := taskset -c $(CPUS)
PNR_EXE ?= /usr/local/bin/laypnr
PYTHON ?= python3

PORT_DIR := $(BUILD)/xbar_port
TOP_DIR := $(BUILD)/xbar_top
PORT_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/xbar_port.json"))["files"]))')
TOP_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LIB_SS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Copies $(1) to $(2) only if the content differs, and then removes $(3), the
# first flow result that it invalidates, so that dates follow content.
update = cmp -s $(1) $(2) || { cp $(1) $(2) && rm -f $(3); }

.PHONY: synth-xbar_port synth-xbar_top floorplan-xbar_port place-xbar_port cts-xbar_port route-xbar_port final-xbar_port \
	ci-xbar_port eqcheck-xbar_port early-xbar_port views-xbar_port report-xbar_port \
	port-inputs ci-early early-ci-xbar_port early-synth-xbar_top test-check-placed

# Synthesis
synth-xbar_port: $(PORT_DIR)/synth/done
synth-xbar_top: $(TOP_DIR)/synth/done

$(PORT_DIR)/synth/done: $(PORT_FILES) designs/xbar_port.json tools/synth.tcl constraints/xbar_port/func.sdc
	rm -rf $(PORT_DIR)/synth/run
	mkdir -p $(PORT_DIR)/synth/run
	$(PIN) env THREADS=$(THREADS) gatesyn --run-record $(PORT_DIR)/synth/run/record.json tools/synth.tcl \
		xbar_port $(PORT_DIR)/synth/run constraints/xbar_port/func.sdc $(PORT_FILES) > $(PORT_DIR)/synth/run/synth.log 2>&1
	$(call update,$(PORT_DIR)/synth/run/xbar_port.v,$(PORT_DIR)/synth/xbar_port.v,)
	touch $@

$(TOP_DIR)/synth/done: $(TOP_FILES) design.json tools/synth.tcl constraints/xbar_top/func.sdc
	rm -rf $(TOP_DIR)/synth/run
	mkdir -p $(TOP_DIR)/synth/run
	$(PIN) env THREADS=$(THREADS) gatesyn --run-record $(TOP_DIR)/synth/run/record.json tools/synth.tcl \
		xbar_top $(TOP_DIR)/synth/run constraints/xbar_top/func.sdc $(TOP_FILES) > $(TOP_DIR)/synth/run/synth.log 2>&1
	$(call update,$(TOP_DIR)/synth/run/xbar_top.v,$(TOP_DIR)/synth/xbar_top.v,)
	touch $@

# Partition layout through the stock flow
PORT_RESULTS = $(CURDIR)/$(PORT_DIR)/results/asap7/xbar_port/base
PORT_INPUTS = $(CURDIR)/$(PORT_DIR)/inputs
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL*
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# rx and tx trees have 80 ps of skew in all, so half is left to the build and
# the rest to routing and the lane registers' own branch.
PORT_TREE_ARGS = -max_skew 40
PORT_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/xbar_port/config.mk WORK_HOME=$(CURDIR)/$(PORT_DIR) \
	XBAR_INPUTS=$(PORT_INPUTS) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) XBAR_TREE_ARGS='$(PORT_TREE_ARGS)' \
	DONT_USE_CELLS='$(PORT_DONT_USE)' -o $(PORT_RESULTS)/1_1_yosys_canonicalize.rtlil

floorplan-xbar_port: $(PORT_DIR)/floorplan/done

$(PORT_DIR)/floorplan/done: $(PORT_DIR)/synth/done flow/xbar_port/floorplan.py
	mkdir -p $(PORT_DIR)/floorplan
	$(PIN) openroad -python -exit flow/xbar_port/floorplan.py --netlist $(PORT_DIR)/synth/xbar_port.v --top xbar_port \
		--lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--makefile $(PORT_DIR)/floorplan/floorplan.mk --pins $(PORT_DIR)/floorplan/pins.tcl > $(PORT_DIR)/floorplan/floorplan.log 2>&1
	touch $@

# Each stage restarts only where its inputs' content changed
port-inputs: $(PORT_DIR)/floorplan/done
	mkdir -p $(PORT_INPUTS) $(PORT_RESULTS)
	$(call update,$(PORT_DIR)/synth/xbar_port.v,$(PORT_INPUTS)/xbar_port.v,)
	$(call update,$(PORT_DIR)/synth/xbar_port.v,$(PORT_RESULTS)/1_2_yosys.v,)
	$(call update,constraints/xbar_port/func.sdc,$(PORT_INPUTS)/func.sdc,)
	$(call update,constraints/xbar_port/func.sdc,$(PORT_RESULTS)/1_2_yosys.sdc,)
	$(call update,flow/xbar_port/config.mk,$(PORT_INPUTS)/config.mk,$(PORT_RESULTS)/2_1_floorplan.odb)
	$(call update,$(PORT_DIR)/floorplan/floorplan.mk,$(PORT_INPUTS)/floorplan.mk,$(PORT_RESULTS)/2_1_floorplan.odb)
	$(call update,$(PORT_DIR)/floorplan/pins.tcl,$(PORT_INPUTS)/pins.tcl,$(PORT_RESULTS)/2_1_floorplan.odb)
	$(call update,flow/scan.tcl,$(PORT_INPUTS)/scan.tcl,$(PORT_RESULTS)/2_1_floorplan.odb)
	$(call update,flow/xbar_port/dont_use.tcl,$(PORT_INPUTS)/dont_use.tcl,$(PORT_RESULTS)/2_1_floorplan.odb)
	$(call update,flow/xbar_port/post_floorplan.tcl,$(PORT_INPUTS)/post_floorplan.tcl,$(PORT_RESULTS)/2_1_floorplan.odb)
	$(call update,flow/xbar_port/pdn.tcl,$(PORT_INPUTS)/pdn.tcl,$(PORT_RESULTS)/2_4_floorplan_pdn.odb)
	$(call update,flow/xbar_port/post_global_place.tcl,$(PORT_INPUTS)/post_global_place.tcl,$(PORT_RESULTS)/3_3_place_gp.odb)
	$(call update,flow/xbar_port/clock_route.mk,$(PORT_INPUTS)/clock_route.mk,$(PORT_RESULTS)/4_1_cts.odb)
	$(call update,flow/xbar_port/pre_cts.tcl,$(PORT_INPUTS)/pre_cts.tcl,$(PORT_RESULTS)/4_1_cts.odb)
	$(call update,flow/xbar_port/post_cts.tcl,$(PORT_INPUTS)/post_cts.tcl,$(PORT_RESULTS)/4_1_cts.odb)
	$(call update,constraints/xbar_port/shift.sdc,$(PORT_INPUTS)/shift.sdc,$(PORT_RESULTS)/4_1_cts.odb)
	$(call update,flow/xbar_port/modes.tcl,$(PORT_INPUTS)/modes.tcl,$(PORT_RESULTS)/4_1_cts.odb)

# The flow's clock tree starts from 3_place.odb, which it copies from before
# the post-placement repair, so the repaired placement is put in its stead.
place-xbar_port: port-inputs
	$(PORT_FLOW) place_repair_timing $(PORT_RESULTS)/3_place.sdc
	$(call update,$(PORT_RESULTS)/3_6_place_repair_timing.odb,$(PORT_RESULTS)/3_place.odb,$(PORT_RESULTS)/4_1_cts.odb)
	$(MAKE) --no-print-directory $(PORT_DIR)/place/xbar_port.def

# Placed timing at each corner, and the placed DEF and netlist
$(PORT_DIR)/place/xbar_port.def: $(PORT_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(PORT_DIR)/place
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xbar_port/report_placed.tcl RUN_LOG_NAME_STEM=3_report_fast \
		XBAR_ODB=3_6_place_repair_timing.odb XBAR_CORNER=fast XBAR_OUT=$(CURDIR)/$(PORT_DIR)/place > /dev/null
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xbar_port/report_placed.tcl RUN_LOG_NAME_STEM=3_report_slow \
		XBAR_ODB=3_6_place_repair_timing.odb XBAR_CORNER=slow XBAR_OUT=$(CURDIR)/$(PORT_DIR)/place > /dev/null
	cat $(PORT_DIR)/place/timing_slow.txt $(PORT_DIR)/place/timing_fast.txt

# Clock tree, routing and finishing; the flow saves a database after each step
cts-xbar_port: place-xbar_port
	$(PORT_FLOW) cts

# Timing of a saved stage at both corners and in both modes
REPORT_ODB ?= 4_1_cts.odb
REPORT_PARASITICS ?= placement
report_stage = $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xbar_port/report_stage.tcl RUN_LOG_NAME_STEM=8_report_$(1) \
	XBAR_ODB=$(REPORT_ODB) XBAR_CORNER=$(1) XBAR_PARASITICS=$(REPORT_PARASITICS) XBAR_SPEF=$(REPORT_SPEF) \
	XBAR_SDC=$(CURDIR)/constraints/xbar_port/func.sdc XBAR_SHIFT_SDC=$(CURDIR)/constraints/xbar_port/shift.sdc \
	XBAR_OUT=$(CURDIR)/$(PORT_DIR)/reports/$(basename $(REPORT_ODB)) > /dev/null

report-xbar_port:
	$(call report_stage,slow)
	$(call report_stage,fast)
	cat $(PORT_DIR)/reports/$(basename $(REPORT_ODB))/timing_*.txt

route-xbar_port: cts-xbar_port
	$(PORT_FLOW) route

final-xbar_port: route-xbar_port
	$(PORT_FLOW) finish
	mkdir -p $(PORT_DIR)/final
	$(call update,$(PORT_RESULTS)/6_final.def,$(PORT_DIR)/final/xbar_port.def,)
	$(call update,$(PORT_RESULTS)/6_final.gds,$(PORT_DIR)/final/xbar_port.gds,)
	$(call update,$(PORT_RESULTS)/6_final.v,$(PORT_DIR)/final/xbar_port.v,)

ci-xbar_port: port-inputs
	$(PORT_FLOW) $(PORT_RESULTS)/3_3_place_gp.odb
	mkdir -p $(PORT_DIR)/ci
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check \
		XBAR_ODB=3_3_place_gp.odb XBAR_OUT=$(CURDIR)/$(PORT_DIR)/ci > /dev/null

test-check-placed: ci-xbar_port
	mkdir -p $(PORT_DIR)/ci_bad
	! $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_bad \
		XBAR_ODB=3_3_place_gp.odb XBAR_OUT=$(CURDIR)/$(PORT_DIR)/ci_bad XBAR_SDC=$(CURDIR)/tests/cases/xbar_port_unmatched.sdc \
		XBAR_SDC_BASE=$(PORT_INPUTS)/func.sdc > /dev/null 2>&1
	grep -q "^FAIL constraint matches nothing: get_pins u_missing_sync" $(PORT_DIR)/ci_bad/check_placed.txt
	test $$(grep -c "^FAIL" $(PORT_DIR)/ci_bad/check_placed.txt) -eq 1

# Hand-off views: abstract and a timing view for each corner, each corner in
# a session of its own. VIEWS_FROM is place or final; the final layout is
# taken once it exists.
VIEWS_DIR = $(CURDIR)/$(PORT_DIR)/views
VIEWS_FROM ?= $(if $(wildcard $(PORT_RESULTS)/6_final.odb),final,place)
VIEWS_ODB_place = 3_place.odb
VIEWS_ODB_final = 6_final.odb
VIEWS_TREE_place = 0
VIEWS_TREE_final = 1
VIEWS_LIBS_slow = SLOW_LIB_FILES
VIEWS_LIBS_fast = FAST_LIB_FILES
VIEWS_LIBS_typical = TC_NLDM_LIB_FILES

views_run = $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/xbar_port/write_views.tcl RUN_LOG_NAME_STEM=7_views_$(1) \
	XBAR_ODB=$(VIEWS_ODB_$(VIEWS_FROM)) XBAR_CLOCK_TREE=$(VIEWS_TREE_$(VIEWS_FROM)) XBAR_CORNER=$(1) \
	XBAR_LIB_VAR=$(VIEWS_LIBS_$(1)) XBAR_SPEF=$(PORT_RESULTS)/6_final.spef XBAR_VIEW_SDC=$(VIEWS_DIR)/func_views.sdc \
	XBAR_OUT=$(VIEWS_DIR) > /dev/null

views-xbar_port: $(if $(filter final,$(VIEWS_FROM)),final-xbar_port,place-xbar_port)
	test -f $(PORT_RESULTS)/$(VIEWS_ODB_$(VIEWS_FROM))
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/xbar_port/func.sdc > $(VIEWS_DIR)/func_views.sdc
	$(call views_run,slow)
	$(call views_run,fast)
	$(call views_run,typical)
	echo "$(VIEWS_FROM) $(VIEWS_ODB_$(VIEWS_FROM))" > $(VIEWS_DIR)/source.txt
	ls -l $(VIEWS_DIR)

# Equivalence of the globally placed netlist, scan held off
PORT_EQ = $(PORT_DIR)/eqcheck
eqcheck-xbar_port: ci-xbar_port
	rm -rf $(PORT_EQ)
	mkdir -p $(PORT_EQ)/in
	$(PIN) gatesyn ref --top xbar_port --lib $(firstword $(LIB_SS)) --remove-port scan_out \
		--findings $(PORT_EQ)/in/findings.txt -o $(PORT_EQ)/in/ref.v $(PORT_FILES) > $(PORT_EQ)/ref.log 2>&1
	$(PYTHON) tools/scan_out_removed.py $(PORT_DIR)/ci/xbar_port.v $(PORT_EQ)/in/net.v
	cp -r $(PORT_DIR)/synth/run/hints $(PORT_EQ)/in/hints
	tools/eqcheck_job.sh $(PORT_EQ) xbar_port "$(LIB_SS)" core_clk rx0_clk rx1_clk rx2_clk rx3_clk tx_clk test_clk > $(PORT_EQ)/job.yaml
	cd $$(realpath $(PORT_EQ)) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# Early sign-off
early-xbar_port: $(PORT_DIR)/place/xbar_port.def
	$(PIN) signoff run signoff/xbar_port.toml --early $< -j $(THREADS) --out $(PORT_DIR)/signoff/early

early-ci-xbar_port: ci-xbar_port
	$(PIN) signoff run signoff/xbar_port.toml --early $(PORT_DIR)/ci/xbar_port.def -j $(THREADS) --out $(PORT_DIR)/signoff/ci_early

ci-early: early-ci-xbar_port

early-synth-xbar_top: synth-xbar_top
	$(PIN) signoff run signoff/xbar_top.toml --early $(TOP_DIR)/synth/xbar_top.v -j $(THREADS) --out $(TOP_DIR)/signoff/early_synth

# Tool-neutral name for the equivalence proof, as the root Makefile calls it
.PHONY: equivalence-xbar_port
equivalence-xbar_port: eqcheck-xbar_port
