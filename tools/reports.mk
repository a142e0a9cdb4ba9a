# The project's own reports of the targets that sign-off doesn't measure

BUILD ?= build
REPORT_DIR := $(BUILD)/reports
REPORT_WORK := $(REPORT_DIR)/work
REPORT_CPUS ?= 13-14
REPORT_PIN = taskset -c $(REPORT_CPUS)
REPORT_PNR ?= laypnr
REPORT_RUN = $(REPORT_PIN) $(REPORT_PNR) -exit -no_splash -threads 2
REPORT_PYTHON ?= python3

REPORT_PLATFORM := $(FLOW_HOME)/platforms/asap7
REPORT_NLDM := $(REPORT_PLATFORM)/lib/NLDM
report_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
	$(REPORT_NLDM)/asap7sc7p5t_$(group)))
REPORT_LIBS_slow := $(call report_libs,SS)
REPORT_LIBS_fast := $(call report_libs,FF)
REPORT_SRAM_LIB := $(REPORT_NLDM)/fakeregfile_128x64.lib
REPORT_RC := $(REPORT_PLATFORM)/setRC.tcl

# Newest database of each level
report_newest = $(shell ls -t $(foreach stage,6_final 5_route 4_cts 3_place 3_6_place_repair_timing,$(1)/$(stage).odb) 2>/dev/null | head -1)
REPORT_PORT_RESULTS := $(BUILD)/xbar_port/results/asap7/xbar_port/base
REPORT_TOP_RESULTS := $(BUILD)/xbar_top/results/asap7/xbar_top/base
REPORT_PORT_DB ?= $(call report_newest,$(REPORT_PORT_RESULTS))
REPORT_TOP_DB ?= $(call report_newest,$(REPORT_TOP_RESULTS))
REPORT_PORT_SDC ?= constraints/xbar_port/func.sdc
REPORT_TOP_SDC ?= constraints/xbar_top/func.sdc
REPORT_TOP_PORT_LIB_slow ?= $(BUILD)/xbar_top/inputs/xbar_port_slow.lib
REPORT_TOP_PORT_LIB_fast ?= $(BUILD)/xbar_top/inputs/xbar_port_fast.lib
REPORT_TOP_PORT_LEF ?= $(BUILD)/xbar_top/inputs/xbar_port.lef
REPORT_PORT_DEF ?= $(firstword $(wildcard $(BUILD)/xbar_port/final/xbar_port.def $(BUILD)/xbar_port/place/xbar_port.def))
REPORT_TOP_DEF ?= $(firstword $(wildcard $(BUILD)/xbar_top/final/xbar_top.def $(BUILD)/xbar_top/placed.def))

# Clocks are propagated from the clock tree on. A level whose newest database
# is the final one is read with the flow's SPEF from the same run, and any other
# with parasitics estimated from placement. An empty REPORT_PORT_SPEF or
# REPORT_TOP_SPEF asks for the estimates.
report_clocks = $(if $(filter 3_%,$(notdir $(1))),ideal,propagated)
report_spef = $(if $(filter 6_final.odb,$(notdir $(1))),$(dir $(1))6_final.spef)
REPORT_PORT_SPEF ?= $(call report_spef,$(REPORT_PORT_DB))
REPORT_TOP_SPEF ?= $(call report_spef,$(REPORT_TOP_DB))

report_need = test -s "$(1)" || { echo "FAIL $(2): no $(3) at '$(1)'" | tee $(REPORT_DIR)/$(4); exit 1; }

# $(call report_tcl,SCRIPT,LEVEL,CORNER,CLOCKS,OUT[,EXTRA ENVIRONMENT]) runs one reporter on one level
report_tcl = mkdir -p $(REPORT_WORK) && \
	REPORT_LIBS="$(REPORT_LIBS_$(3)) $(if $(filter top,$(2)),$(REPORT_SRAM_LIB) $(REPORT_TOP_PORT_LIB_$(3)))" \
	REPORT_DB=$(if $(filter top,$(2)),$(REPORT_TOP_DB),$(REPORT_PORT_DB)) \
	REPORT_SDC=$(if $(filter top,$(2)),$(REPORT_TOP_SDC),$(REPORT_PORT_SDC)) \
	REPORT_SPEF=$(if $(filter top,$(2)),$(REPORT_TOP_SPEF),$(REPORT_PORT_SPEF)) \
	REPORT_RC="$(REPORT_RC)" REPORT_CORNER=$(3) REPORT_CLOCKS=$(4) REPORT_OUT=$(5) $(6) \
	$(REPORT_RUN) -log $(5).log $(1) > /dev/null 2>&1 || { tail -5 $(5).log; exit 1; }

.PHONY: report-gray-buses report-clocks report-flat-timing report-targets reports test-reports \
	test-report-gray-buses test-report-clocks test-report-flat-timing test-report-targets

reports: report-gray-buses report-clocks report-flat-timing report-targets

# Gray pointer buses
report-gray-buses:
	mkdir -p $(REPORT_DIR)
	@$(call report_need,$(REPORT_PORT_DB),gray buses,partition database,gray_buses_xbar_port.txt)
	$(call report_tcl,scripts/gray_bus_paths.tcl,port,slow,$(call report_clocks,$(REPORT_PORT_DB)),$(REPORT_WORK)/gray_xbar_port_slow.tsv)
	$(call report_tcl,scripts/gray_bus_paths.tcl,port,fast,$(call report_clocks,$(REPORT_PORT_DB)),$(REPORT_WORK)/gray_xbar_port_fast.tsv)
	status=0; \
	$(REPORT_PYTHON) scripts/gray_bus_table.py --table slow=$(REPORT_WORK)/gray_xbar_port_slow.tsv \
		--table fast=$(REPORT_WORK)/gray_xbar_port_fast.tsv --report $(REPORT_DIR)/gray_buses_xbar_port.txt || status=1; \
	$(REPORT_PYTHON) scripts/gray_bus_table.py --table slow=$(REPORT_WORK)/gray_xbar_port_slow.tsv \
		--table fast=$(REPORT_WORK)/gray_xbar_port_fast.tsv --top-def "$(REPORT_TOP_DEF)" \
		--report $(REPORT_DIR)/gray_buses_xbar_top.txt || status=1; \
	exit $$status

# Clock insertion and skew. The top's figures add the partition's own, so the
# partition's tables come first.
report-clocks:
	mkdir -p $(REPORT_DIR)
	@$(call report_need,$(REPORT_PORT_DB),clocks,partition database,clocks_xbar_port.txt)
	$(call report_tcl,scripts/clock_sinks.tcl,port,slow,propagated,$(REPORT_WORK)/clocks_xbar_port_slow.tsv)
	$(call report_tcl,scripts/clock_sinks.tcl,port,fast,propagated,$(REPORT_WORK)/clocks_xbar_port_fast.tsv)
	status=0; \
	$(REPORT_PYTHON) scripts/clock_report.py --table slow=$(REPORT_WORK)/clocks_xbar_port_slow.tsv \
		--table fast=$(REPORT_WORK)/clocks_xbar_port_fast.tsv --report $(REPORT_DIR)/clocks_xbar_port.txt || status=1; \
	( $(call report_need,$(REPORT_TOP_DB),clocks,top database,clocks_xbar_top.txt) && \
	  $(call report_tcl,scripts/clock_sinks.tcl,top,slow,propagated,$(REPORT_WORK)/clocks_xbar_top_slow.tsv) && \
	  $(call report_tcl,scripts/clock_sinks.tcl,top,fast,propagated,$(REPORT_WORK)/clocks_xbar_top_fast.tsv) && \
	  $(REPORT_PYTHON) scripts/clock_report.py --table slow=$(REPORT_WORK)/clocks_xbar_top_slow.tsv \
		--table fast=$(REPORT_WORK)/clocks_xbar_top_fast.tsv \
		--partition-table slow=$(REPORT_WORK)/clocks_xbar_port_slow.tsv \
		--partition-table fast=$(REPORT_WORK)/clocks_xbar_port_fast.tsv --report $(REPORT_DIR)/clocks_xbar_top.txt ) || status=1; \
	exit $$status

# Flat timing. Once both levels have their SPEF, the final netlists go with
# it. Until then each level's netlist and estimated parasitics are written from
# its newest database.
REPORT_FLAT := $(REPORT_WORK)/flat
REPORT_FLAT_ROUTED = $(and $(REPORT_PORT_SPEF),$(REPORT_TOP_SPEF))
REPORT_FLAT_PORT_NETLIST ?= $(if $(REPORT_FLAT_ROUTED),$(REPORT_PORT_RESULTS)/6_final.v,$(REPORT_FLAT)/xbar_port.v)
REPORT_FLAT_TOP_NETLIST ?= $(if $(REPORT_FLAT_ROUTED),$(REPORT_TOP_RESULTS)/6_final.v,$(REPORT_FLAT)/xbar_top.v)
REPORT_FLAT_PORT_SPEF = $(or $(REPORT_PORT_SPEF),$(REPORT_FLAT)/xbar_port.spef)
REPORT_FLAT_TOP_SPEF = $(or $(REPORT_TOP_SPEF),$(REPORT_FLAT)/xbar_top.spef)
REPORT_FLAT_SDC ?= $(REPORT_TOP_SDC)
REPORT_FLAT_SHIFT_SDC ?= constraints/xbar_top/shift.sdc
REPORT_FLAT_PORT_SHIFT_SDC ?= constraints/xbar_port/shift.sdc

# $(call report_flat,CORNER,OUT,TOP SDC[,MODE,PARTITION SDC]) times the slice at one corner in one mode
report_flat = REPORT_CORNER=$(1) FLAT_CORNER=$(1) FLAT_MODE=$(or $(4),func) FLAT_OUT=$(2) \
	FLAT_LIBS="$(REPORT_LIBS_$(1)) $(REPORT_SRAM_LIB)" \
	FLAT_TOP_NETLIST=$(REPORT_FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(REPORT_FLAT_PORT_NETLIST) \
	FLAT_TOP_SPEF=$(REPORT_FLAT_TOP_SPEF) FLAT_PORT_SPEF=$(REPORT_FLAT_PORT_SPEF) \
	FLAT_TOP_SDC=$(3) FLAT_PORT_SDC=$(or $(5),$(REPORT_PORT_SDC)) \
	FLAT_PARASITICS=$(if $(REPORT_FLAT_ROUTED),extracted,estimated) \
	FLAT_CLOCKS=$(if $(REPORT_FLAT_ROUTED),propagated,ideal) \
	$(REPORT_RUN) -log $(2).log scripts/flat_timing.tcl

# $(call report_flat_corner,CORNER,MODE,TOP SDC,PARTITION SDC) times one corner in one mode and prints its
# summary, or why there is none
report_flat_corner = { $(call report_flat,$(1),$(REPORT_DIR)/flat_timing_$(2)_$(1).txt,$(3),$(2),$(4)) > /dev/null 2>&1; \
	code=$$?; tail -1 $(REPORT_DIR)/flat_timing_$(2)_$(1).txt 2>/dev/null | grep '^[A-Z]* flat timing' || \
	{ echo "FAIL flat timing $(2) $(1): no result, see $(REPORT_DIR)/flat_timing_$(2)_$(1).txt.log"; \
	  grep -m3 -i error $(REPORT_DIR)/flat_timing_$(2)_$(1).txt.log; code=1; }; test $$code = 0; }

report-flat-timing: $(if $(REPORT_FLAT_ROUTED),,report-flat-estimates)
	mkdir -p $(REPORT_DIR)
	status=0; \
	$(call report_flat_corner,slow,func,$(REPORT_FLAT_SDC),$(REPORT_PORT_SDC)) || status=1; \
	$(call report_flat_corner,fast,func,$(REPORT_FLAT_SDC),$(REPORT_PORT_SDC)) || status=1; \
	$(call report_flat_corner,slow,shift,$(REPORT_FLAT_SHIFT_SDC),$(REPORT_FLAT_PORT_SHIFT_SDC)) || status=1; \
	$(call report_flat_corner,fast,shift,$(REPORT_FLAT_SHIFT_SDC),$(REPORT_FLAT_PORT_SHIFT_SDC)) || status=1; \
	exit $$status

report-flat-estimates:
	@$(call report_need,$(REPORT_PORT_DB),flat timing,partition database,flat_timing.txt)
	@$(call report_need,$(REPORT_TOP_DB),flat timing,top database,flat_timing.txt)
	mkdir -p $(REPORT_FLAT)
	$(call report_tcl,scripts/write_estimates.tcl,port,slow,ideal,$(REPORT_FLAT)/xbar_port.estimates,\
		REPORT_SPEF_OUT=$(REPORT_FLAT)/xbar_port.spef REPORT_NETLIST_OUT=$(REPORT_FLAT)/xbar_port.v)
	$(call report_tcl,scripts/write_estimates.tcl,top,slow,ideal,$(REPORT_FLAT)/xbar_top.estimates,\
		REPORT_SPEF_OUT=$(REPORT_FLAT)/xbar_top.spef REPORT_NETLIST_OUT=$(REPORT_FLAT)/xbar_top.v)

# Targets of both levels
REPORT_CELL_LEFS := $(REPORT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(REPORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
REPORT_PORT_SIGNOFF ?= $(BUILD)/signoff/xbar_port/report.json
REPORT_TOP_SIGNOFF ?= $(BUILD)/signoff/xbar_top/report.json
report_targets = $(REPORT_PYTHON) scripts/targets.py --partition-def "$(1)" --top-def "$(REPORT_TOP_DEF)" \
	$(foreach lef,$(REPORT_CELL_LEFS) $(REPORT_TOP_PORT_LEF) $(REPORT_PLATFORM)/lef/fakeregfile_128x64.lef,--lef $(lef)) \
	--partition-signoff $(REPORT_PORT_SIGNOFF) --top-signoff $(REPORT_TOP_SIGNOFF) --report $(2)

report-targets:
	mkdir -p $(REPORT_DIR)
	$(call report_targets,$(REPORT_PORT_DEF),$(REPORT_DIR)/targets.txt)

# Bad inputs, one for each report, each of which must fail with its reason. They
# start from the tables and files that the reports above left.
REPORT_BAD := $(REPORT_WORK)/bad
report_expect_fail = { ! $(1) > $(REPORT_BAD)/$(strip $(2)).out 2>&1 || { echo "$(strip $(2)): passed a bad input"; exit 1; }; } && \
	grep -q '$(strip $(3))' $(REPORT_BAD)/$(strip $(2)).out && tail -1 $(REPORT_BAD)/$(strip $(2)).out

test-reports: test-report-gray-buses test-report-clocks test-report-flat-timing test-report-targets

# One pointer bit 200 ps late
test-report-gray-buses:
	mkdir -p $(REPORT_BAD)
	$(REPORT_PYTHON) tests/cases/report_gray_bus_late_bit.py --table $(REPORT_WORK)/gray_xbar_port_slow.tsv \
		--bus lane2_write --bit 3 --late 200 --out $(REPORT_BAD)/gray_slow.tsv
	$(call report_expect_fail,$(REPORT_PYTHON) scripts/gray_bus_table.py --table slow=$(REPORT_BAD)/gray_slow.tsv \
		--table fast=$(REPORT_WORK)/gray_xbar_port_fast.tsv --report $(REPORT_BAD)/gray_buses.txt,gray_buses,^FAIL gray buses)
	grep -q '^lane2_write: slow skew .* over 150' $(REPORT_BAD)/gray_buses.txt

# One register 150 ps behind the rest of core_clk's sinks, on a tree
test-report-clocks:
	mkdir -p $(REPORT_BAD)
	for corner in slow fast; do \
		$(REPORT_PYTHON) tests/cases/report_clock_late_sink.py --table $(REPORT_WORK)/clocks_xbar_port_$$corner.tsv \
			--clock core_clk --late 150 --out $(REPORT_BAD)/clocks_$$corner.tsv || exit 1; \
	done
	$(call report_expect_fail,$(REPORT_PYTHON) scripts/clock_report.py --table slow=$(REPORT_BAD)/clocks_slow.tsv \
		--table fast=$(REPORT_BAD)/clocks_fast.tsv --report $(REPORT_BAD)/clocks.txt,clocks,^FAIL clocks)
	grep -q '^core_clk at slow: skew .* over 100' $(REPORT_BAD)/clocks.txt
	test $$(grep -c '^core_clk at slow' $(REPORT_BAD)/clocks.txt) -eq 1

# tx_clk reaching nothing, as the raw table gives a clock without sinks
	awk -F '\t' -v OFS='\t' '$$1 != "tx_clk" { print; next } !done { print $$1, $$2, "register", "-", "-", "-"; done = 1 }' \
		$(REPORT_WORK)/clocks_xbar_port_slow.tsv > $(REPORT_BAD)/clocks_no_sink.tsv
	$(call report_expect_fail,$(REPORT_PYTHON) scripts/clock_report.py --table slow=$(REPORT_BAD)/clocks_no_sink.tsv \
		--table fast=$(REPORT_WORK)/clocks_xbar_port_fast.tsv --report $(REPORT_BAD)/clocks_no_sink.txt,\
		clocks_no_sink,^FAIL clocks: input unusable .*tx_clk reaches no register)

# core_clk at a third of its period
test-report-flat-timing:
	mkdir -p $(REPORT_BAD)
	$(REPORT_PYTHON) tests/cases/report_flat_short_period.py --sdc $(REPORT_FLAT_SDC) --clock core_clk --period 300 \
		--out $(REPORT_BAD)/xbar_top_short.sdc
	$(call report_expect_fail,$(call report_flat,slow,$(REPORT_BAD)/flat_timing.txt,$(REPORT_BAD)/xbar_top_short.sdc),\
		flat_timing,^FAIL flat timing func slow: setup -)

# A partition with half of its RVT and LVT cells turned to SLVT
test-report-targets:
	mkdir -p $(REPORT_BAD)
	$(REPORT_PYTHON) tests/cases/report_targets_slvt.py --def $(REPORT_PORT_DEF) --share 0.5 --out $(REPORT_BAD)/xbar_port_slvt.def
	$(call report_expect_fail,$(call report_targets,$(REPORT_BAD)/xbar_port_slvt.def,$(REPORT_BAD)/targets.txt),\
		targets,^FAIL targets)
	grep -q '^FAIL  SLVT share xbar_port' $(REPORT_BAD)/targets.txt

# Tables for the documents: every Gray bus and every clock of the slice, from
# the final layouts of both levels. RUN and PORT_RUN name those layouts' runs
# (make doc-tables RUN=xbar_top_final_sram_roots PORT_RUN=xbar_port_final_slvt).
DOC_WORK := $(REPORT_WORK)/doc
doc_need = test -n "$(RUN)" -a -n "$(PORT_RUN)" || { echo "FAIL $(1): name the layouts' runs (RUN=..., PORT_RUN=...)"; exit 1; }; \
	test -n "$(REPORT_PORT_SPEF)" -a -n "$(REPORT_TOP_SPEF)" || { echo "FAIL $(1): both levels need their final database"; exit 1; }

.PHONY: doc-tables doc-gray-buses doc-clocks test-doc-tables

doc-tables: doc-gray-buses doc-clocks

doc-gray-buses:
	@$(call doc_need,gray bus table)
	mkdir -p $(DOC_WORK)
	$(call report_tcl,scripts/gray_bus_paths.tcl,port,slow,propagated,$(DOC_WORK)/gray_xbar_port_slow.tsv)
	$(call report_tcl,scripts/gray_bus_paths.tcl,port,fast,propagated,$(DOC_WORK)/gray_xbar_port_fast.tsv)
	$(REPORT_PYTHON) scripts/gray_bus_table.py --table slow=$(DOC_WORK)/gray_xbar_port_slow.tsv \
		--table fast=$(DOC_WORK)/gray_xbar_port_fast.tsv --top-def "$(REPORT_TOP_DEF)" \
		--report $(DOC_WORK)/gray_buses.txt --rst doc/gray_buses.rst --run $(RUN) --partition-run $(PORT_RUN)

# Both levels in both modes at both corners. The shift tables time test_clk,
# which the partition takes at its core_clk and test_clk pins.
doc_clock_tables = $(foreach mode,func shift,$(foreach corner,slow fast,--$(1) $(mode):$(corner)=$(DOC_WORK)/clocks_$(2)_$(mode)_$(corner).tsv))

doc_level = $(if $(filter top,$(1)),xbar_top,xbar_port)
define doc_clock_run
	$(call report_tcl,scripts/clock_sinks.tcl,$(1),$(3),propagated,$(DOC_WORK)/clocks_$(call doc_level,$(1))_$(2)_$(3).tsv,\
		REPORT_SDC=constraints/$(call doc_level,$(1))/$(2).sdc)

endef

doc-clocks:
	@$(call doc_need,clock table)
	mkdir -p $(DOC_WORK)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach level,port top,$(call doc_clock_run,$(level),$(mode),$(corner)))))
	$(REPORT_PYTHON) scripts/clock_table.py $(call doc_clock_tables,top,xbar_top) $(call doc_clock_tables,partition,xbar_port) \
		--run $(RUN) --partition-run $(PORT_RUN) --rst doc/clocks.rst

# One pointer bit 400 ps late, and one of the top's core_clk registers 150 ps
# behind the rest, each of which the document's table must refuse
DOC_BAD := $(DOC_WORK)/bad
test-doc-tables:
	mkdir -p $(DOC_BAD)
	$(REPORT_PYTHON) tests/cases/report_gray_bus_late_bit.py --table $(DOC_WORK)/gray_xbar_port_slow.tsv \
		--bus tx_read --bit 1 --late 400 --out $(DOC_BAD)/gray_slow.tsv
	! $(REPORT_PYTHON) scripts/gray_bus_table.py --table slow=$(DOC_BAD)/gray_slow.tsv \
		--table fast=$(DOC_WORK)/gray_xbar_port_fast.tsv --top-def "$(REPORT_TOP_DEF)" --report $(DOC_BAD)/gray_buses.txt \
		--rst $(DOC_BAD)/gray_buses.rst --run bad --partition-run bad > $(DOC_BAD)/gray_buses.out
	grep -q '^FAIL gray buses' $(DOC_BAD)/gray_buses.out
	test $$(grep -c '^``u_port[0-7]/tx_read``.* over$$' $(DOC_BAD)/gray_buses.rst) -eq 8
	test $$(grep -c ' over$$' $(DOC_BAD)/gray_buses.rst) -eq 8
	$(REPORT_PYTHON) tests/cases/report_clock_late_sink.py --table $(DOC_WORK)/clocks_xbar_top_func_slow.tsv \
		--clock core_clk --late 150 --out $(DOC_BAD)/clocks_xbar_top_func_slow.tsv
	! $(REPORT_PYTHON) scripts/clock_table.py \
		$(subst $(DOC_WORK)/clocks_xbar_top_func_slow.tsv,$(DOC_BAD)/clocks_xbar_top_func_slow.tsv,$(call doc_clock_tables,top,xbar_top)) \
		$(call doc_clock_tables,partition,xbar_port) --run bad --partition-run bad --rst $(DOC_BAD)/clocks.rst \
		> $(DOC_BAD)/clocks.out
	grep -q '^FAIL clock table: .*core_clk at the slow corner: skew' $(DOC_BAD)/clocks.out
	test $$(grep -c ' over$$' $(DOC_BAD)/clocks.rst) -eq 1
