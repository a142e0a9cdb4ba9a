# Hand-off views of both levels from the final layouts

BUILD ?= build
THREADS ?= 6
CPUS ?= 0-$(shell expr $(THREADS) - 1)
HANDOFF_PNR ?= /usr/local/bin/laypnr
HANDOFF_RUN = taskset -c $(CPUS) $(HANDOFF_PNR) -exit -no_splash -threads $(THREADS)
HANDOFF_PYTHON ?= python3

# $(call handoff_tcl,LOG,SCRIPT) runs one script and shows the end of its log if it fails
handoff_tcl = $(HANDOFF_RUN) -log $(1) $(2) > /dev/null || { tail -5 $(1); exit 1; }

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF_DIR)/xbar_port
HANDOFF_TOP := $(HANDOFF_DIR)/xbar_top
HANDOFF_PORT_RESULTS := $(BUILD)/xbar_port/results/asap7/xbar_port/base
HANDOFF_TOP_RESULTS := $(BUILD)/xbar_top/results/asap7/xbar_top/base

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_NLDM := $(HANDOFF_PLATFORM)/lib/NLDM
handoff_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
	$(HANDOFF_NLDM)/asap7sc7p5t_$(group)))
HANDOFF_CELLS_slow := $(call handoff_cell_libs,SS)
HANDOFF_CELLS_typical := $(call handoff_cell_libs,TT)
HANDOFF_CELLS_fast := $(call handoff_cell_libs,FF)
# The register file has a typical view only, which every corner takes.
HANDOFF_SRAM_LIB := $(HANDOFF_NLDM)/fakeregfile_128x64.lib
HANDOFF_SRAM_LEF := $(HANDOFF_PLATFORM)/lef/fakeregfile_128x64.lef
HANDOFF_CELL_LEFS := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Libraries of each level at one corner: the slice's include the register
# file and the partition's own hand-off view at that corner.
handoff_libs_xbar_port = $(HANDOFF_CELLS_$(1))
handoff_libs_xbar_top = $(HANDOFF_CELLS_$(1)) $(HANDOFF_SRAM_LIB) $(HANDOFF_PORT)/xbar_port_$(1).lib

.PHONY: handoff handoff-xbar_port handoff-xbar_top handoff-check test-handoff

# A level whose final database exists is taken as it stands, and a view is
# rewritten only when the layout, its script or its constraints are newer.
$(HANDOFF_PORT_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory final-xbar_port

# The top's layout takes the partition's, so the two never run side by side.
$(HANDOFF_TOP_RESULTS)/6_final.odb: | $(HANDOFF_PORT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory final-xbar_top

# $(call handoff_read_back,LEVEL,VIEWS,MODE,OUT) reads one level's views back with one mode's constraints
handoff_read_back = HANDOFF_CELL=$(1) \
	HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(if $(filter xbar_top,$(1)),$(HANDOFF_SRAM_LEF) $(HANDOFF_PORT)/xbar_port.lef)" \
	HANDOFF_LEF=$(2)/$(1).lef HANDOFF_LIBS="$(call handoff_libs_$(1),slow)" HANDOFF_LIB_SLOW=$(2)/$(1)_slow.lib \
	HANDOFF_LIB_TYPICAL=$(2)/$(1)_typical.lib HANDOFF_LIB_FAST=$(2)/$(1)_fast.lib HANDOFF_NETLIST=$(2)/$(1).v \
	HANDOFF_SPEF=$(2)/$(1).spef HANDOFF_MODE=$(3) HANDOFF_SDC=$(2)/$(1)_$(3).sdc HANDOFF_OUT=$(4) \
	$(call handoff_tcl,$(dir $(4))read_back_$(3).log,flow/handoff/read_back.tcl)

# $(call handoff_level,LEVEL,RESULTS,SUPPLY PIN LAYERS) defines the views of one level
define handoff_level
HANDOFF_VIEWS_$(1) := $$(HANDOFF_DIR)/$(1)/$(1).gds $$(HANDOFF_DIR)/$(1)/$(1).spef $$(HANDOFF_DIR)/$(1)/$(1).lef \
	$$(HANDOFF_DIR)/$(1)/$(1).v $$(HANDOFF_DIR)/$(1)/$(1)_physical.v \
	$$(foreach corner,slow typical fast,$$(HANDOFF_DIR)/$(1)/$(1)_$$(corner).lib) \
	$$(foreach mode,func shift,$$(HANDOFF_DIR)/$(1)/$(1)_$$(mode).sdc)

handoff-$(1): $$(HANDOFF_VIEWS_$(1))

$$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/6_final.odb
	@mkdir -p $$(dir $$@)
	cp $(2)/6_final.gds $$@

# The kit has one set of extraction rules, so one SPEF serves every corner.
$$(HANDOFF_DIR)/$(1)/$(1).spef: $(2)/6_final.odb
	@mkdir -p $$(dir $$@)
	cp $(2)/6_final.spef $$@

$$(HANDOFF_DIR)/$(1)/$(1).lef $$(HANDOFF_DIR)/$(1)/$(1).v $$(HANDOFF_DIR)/$(1)/$(1)_physical.v &: \
		$(2)/6_final.odb flow/handoff/write_physical.tcl
	@mkdir -p $$(dir $$@)
	@echo "handoff: $(1) abstract and netlists"
	@HANDOFF_CELL=$(1) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_POWER_LAYERS="$(3)" \
		HANDOFF_LEF=$$(HANDOFF_DIR)/$(1)/$(1).lef HANDOFF_NETLIST=$$(HANDOFF_DIR)/$(1)/$(1).v \
		HANDOFF_PHYSICAL_NETLIST=$$(HANDOFF_DIR)/$(1)/$(1)_physical.v \
		$$(call handoff_tcl,$$(HANDOFF_DIR)/$(1)/physical.log,flow/handoff/write_physical.tcl)

# The timing views' constraints: the functional ones without their driving cells
$$(HANDOFF_DIR)/$(1)/views.sdc: constraints/$(1)/func.sdc
	@mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

$$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/6_final.odb $$(HANDOFF_DIR)/$(1)/views.sdc flow/handoff/write_timing.tcl \
		$$(if $$(filter xbar_top,$(1)),$$(HANDOFF_PORT)/xbar_port_%.lib)
	@echo "handoff: $(1) timing view at $$*"
	@HANDOFF_CELL=$(1) HANDOFF_CORNER=$$* HANDOFF_LIBS="$$(call handoff_libs_$(1),$$*)" \
		HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$$(HANDOFF_DIR)/$(1)/views.sdc \
		HANDOFF_OUT=$$@ $$(call handoff_tcl,$$(HANDOFF_DIR)/$(1)/timing_$$*.log,flow/handoff/write_timing.tcl)

$$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2)/6_final.odb constraints/$(1)/%.sdc flow/handoff/write_sdc.tcl \
		$$(if $$(filter xbar_top,$(1)),$$(HANDOFF_PORT)/xbar_port_slow.lib $$(HANDOFF_PORT)/xbar_port_fast.lib)
	@mkdir -p $$(dir $$@)
	@echo "handoff: $(1) constraints of $$*"
	@HANDOFF_LIBS_SLOW="$$(call handoff_libs_$(1),slow)" HANDOFF_LIBS_FAST="$$(call handoff_libs_$(1),fast)" \
		HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_MODE_SDC=constraints/$(1)/$$*.sdc \
		HANDOFF_OUT=$$@ $$(call handoff_tcl,$$(HANDOFF_DIR)/$(1)/sdc_$$*.log,flow/handoff/write_sdc.tcl)

# What the tools find when they read the views back, once with each mode's constraints
$$(HANDOFF_DIR)/$(1)/read_back_%.tsv: $$(HANDOFF_VIEWS_$(1)) flow/handoff/read_back.tcl
	@echo "handoff: $(1) views read back with the $$* constraints"
	@$$(call handoff_read_back,$(1),$$(HANDOFF_DIR)/$(1),$$*,$$@.part)
	mv $$@.part $$@
endef

$(eval $(call handoff_level,xbar_port,$(HANDOFF_PORT_RESULTS),))
$(eval $(call handoff_level,xbar_top,$(HANDOFF_TOP_RESULTS),M8 M9))

# Pins, power pins, arcs, netlists and GDS cells against the RTL's ports
handoff_check = $(HANDOFF_PYTHON) scripts/check_handoff.py --rtl designs/xbar_port.json --rtl design.json \
	--signoff signoff/xbar_port.toml --signoff signoff/xbar_top.toml \
	--views $(1)/xbar_port --views $(1)/xbar_top --report $(2)

handoff-check: $(foreach level,$(HANDOFF_PORT) $(HANDOFF_TOP),$(foreach mode,func shift,$(level)/read_back_$(mode).tsv))
	$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_DIR)/check.txt)

handoff: handoff-xbar_port handoff-xbar_top handoff-check

# The slice's views with one lane pin taken out of the abstract, the M9
# supply pins taken off, and every arc of one output dropped from the slow
# view, read back as the real ones are
HANDOFF_BAD := $(HANDOFF_DIR)/bad
test-handoff: handoff-check
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) tests/cases/handoff_broken_views.py --views $(HANDOFF_DIR) --out $(HANDOFF_BAD) \
		--drop-lef-pin 'p5_rx2_data[17]' --drop-power-layer M9 --drop-arcs p3_tx1_valid
	for mode in func shift; do \
		$(call handoff_read_back,xbar_top,$(HANDOFF_BAD)/xbar_top,$$mode,$(HANDOFF_BAD)/xbar_top/read_back_$$mode.tsv) || exit 1; \
	done
	! $(call handoff_check,$(HANDOFF_BAD),$(HANDOFF_BAD)/check.txt) > $(HANDOFF_BAD)/check.out
	grep -q '^FAIL  xbar_top abstract: no pin for 1 RTL port bits (p5_rx2_data\[17\])' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL  xbar_top supply pins: VDD on M8, not on M9; VSS on M8, not on M9' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL  xbar_top slow view: p3_tx1_valid has no timing arc' $(HANDOFF_BAD)/check.txt
	test $$(grep -c '^FAIL ' $(HANDOFF_BAD)/check.txt) -eq 4
	tail -1 $(HANDOFF_BAD)/check.txt
