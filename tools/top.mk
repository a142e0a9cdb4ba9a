# Layout of the slice top (included after flow.mk)

TOP_BUILD   := $(BUILD)/xbar_top
TOP_INPUTS  := $(abspath $(TOP_BUILD)/inputs)
TOP_RESULTS := $(abspath $(TOP_BUILD))/results/asap7/xbar_top/base
TOP_FLOW    := flow/xbar_top
LAYPNR      ?= $(PNR_EXE)
OPENROAD    ?= $(shell command -v openroad)
SRAM_LEF    := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# Netlist from synth-xbar_top, constraints as committed
TOP_NETLIST := $(TOP_DIR)/synth/xbar_top.v
TOP_SDC     := constraints/xbar_top/func.sdc

# Partition views
PORT_VIEWS := $(BUILD)/xbar_port/views
ifeq ($(PORT_STUB),1)
PORT_VIEWS_TARGET := $(TOP_BUILD)/stub/xbar_port.lef
PORT_LEF          := $(TOP_BUILD)/stub/xbar_port.lef
PORT_LIB_SLOW     := $(TOP_BUILD)/stub/xbar_port.lib
PORT_LIB_FAST     := $(TOP_BUILD)/stub/xbar_port.lib
else
PORT_VIEWS_TARGET ?= views-xbar_port
PORT_LEF          := $(PORT_VIEWS)/xbar_port.lef
PORT_LIB_SLOW     := $(PORT_VIEWS)/xbar_port_slow.lib
PORT_LIB_FAST     := $(PORT_VIEWS)/xbar_port_fast.lib
endif

# The partition's layout for the GDS merge
PORT_GDS          := $(BUILD)/xbar_port/final/xbar_port.gds
PORT_FINAL_TARGET ?= final-xbar_port

TOP_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
  3_6_place_repair_timing 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final

# Copy $(1) to $(2) if it differs, then drop the results from stage $(3) on
define top_refresh
	@mkdir -p $(dir $(2))
	@if ! cmp -s $(1) $(2); then \
	  cp $(1) $(2); echo "$(notdir $(2)) changed: restart from $(3)"; \
	  drop=0; for stage in $(TOP_STAGES); do \
	    [ $$stage = $(3) ] && drop=1; \
	    [ $$drop = 1 ] && rm -f $(TOP_RESULTS)/$$stage.odb $(TOP_RESULTS)/$$stage.sdc; \
	  done; true; \
	fi
endef

TOP_ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)) \
  TOP_INPUTS=$(TOP_INPUTS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  XBAR_TREE_REPAIR_TCL=$(TOP_INPUTS)/top_tree_repair.tcl \
  XBAR_HOLD_REPAIR_TCL=$(TOP_INPUTS)/top_hold_repair.tcl \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: stub-xbar_port inputs-xbar_top floorplan-xbar_top place-xbar_top cts-xbar_top route-xbar_top final-xbar_top \
  image-xbar_top image-clock-xbar_top check-floorplan-xbar_top test-check-floorplan early-xbar_top ci-floorplan

$(TOP_BUILD)/stub/xbar_port.lef $(TOP_BUILD)/stub/xbar_port.lib: doc/interface.rst $(TOP_FLOW)/partition_stub.py
	@mkdir -p $(TOP_BUILD)/stub
	python3 $(TOP_FLOW)/partition_stub.py --interface doc/interface.rst \
	  --lef $(TOP_BUILD)/stub/xbar_port.lef --lib $(TOP_BUILD)/stub/xbar_port.lib

stub-xbar_port: $(TOP_BUILD)/stub/xbar_port.lef

inputs-xbar_top: $(TOP_DIR)/synth/done $(PORT_VIEWS_TARGET)
	@for file in $(TOP_NETLIST) $(TOP_SDC) $(PORT_LEF) $(PORT_LIB_SLOW) $(PORT_LIB_FAST); do \
	  test -f $$file || { echo "missing input $$file"; exit 1; }; done
	$(call top_refresh,$(TOP_NETLIST),$(TOP_INPUTS)/xbar_top.v,1_synth)
	$(call top_refresh,$(TOP_SDC),$(TOP_INPUTS)/xbar_top.sdc,1_synth)
	$(call top_refresh,$(PORT_LEF),$(TOP_INPUTS)/xbar_port.lef,1_synth)
	$(call top_refresh,$(PORT_LIB_SLOW),$(TOP_INPUTS)/xbar_port_slow.lib,1_synth)
	$(call top_refresh,$(PORT_LIB_FAST),$(TOP_INPUTS)/xbar_port_fast.lib,1_synth)
	$(call top_refresh,$(TOP_FLOW)/config.mk,$(TOP_INPUTS)/config.mk,2_1_floorplan)
	$(call top_refresh,flow/scan.tcl,$(TOP_INPUTS)/scan.tcl,2_1_floorplan)
	$(call top_refresh,$(TOP_FLOW)/post_floorplan.tcl,$(TOP_INPUTS)/post_floorplan.tcl,2_1_floorplan)
	$(call top_refresh,$(TOP_FLOW)/modes.tcl,$(TOP_INPUTS)/modes.tcl,4_1_cts)
	$(call top_refresh,$(TOP_FLOW)/pre_global_route.tcl,$(TOP_INPUTS)/pre_global_route.tcl,5_1_grt)
	$(call top_refresh,$(TOP_FLOW)/post_detail_route.tcl,$(TOP_INPUTS)/post_detail_route.tcl,5_2_route)
	$(call top_refresh,constraints/xbar_top/shift.sdc,$(TOP_INPUTS)/xbar_top_shift.sdc,4_1_cts)
	python3 $(TOP_FLOW)/floorplan.py --netlist $(TOP_INPUTS)/xbar_top.v --partition-lef $(TOP_INPUTS)/xbar_port.lef \
	  --sram-lef $(SRAM_LEF) --out $(TOP_BUILD)/floorplan --sources $(TOP_BUILD)/floorplan/power_sources.toml \
	  > $(TOP_BUILD)/floorplan.txt || { cat $(TOP_BUILD)/floorplan.txt; exit 1; }
	cat $(TOP_BUILD)/floorplan.txt
	@# Sign-off reads the bump feed points from the committed copy, which must follow the die.
	@cmp -s $(TOP_BUILD)/floorplan/power_sources.toml $(TOP_FLOW)/power_sources.toml || { \
	  echo "$(TOP_FLOW)/power_sources.toml differs from the floorplan's: copy $(TOP_BUILD)/floorplan/power_sources.toml"; \
	  exit 1; }
	$(call top_refresh,$(TOP_BUILD)/floorplan/floorplan.mk,$(TOP_INPUTS)/floorplan.mk,2_1_floorplan)
	$(call top_refresh,$(TOP_BUILD)/floorplan/pins.tcl,$(TOP_INPUTS)/pins.tcl,2_1_floorplan)
	$(call top_refresh,$(TOP_BUILD)/floorplan/macros.tcl,$(TOP_INPUTS)/macros.tcl,2_2_floorplan_macro)
	$(call top_refresh,$(TOP_FLOW)/regions.tcl,$(TOP_INPUTS)/regions.tcl,2_2_floorplan_macro)
	$(call top_refresh,$(TOP_FLOW)/bus.tcl,$(TOP_INPUTS)/bus.tcl,2_2_floorplan_macro)
	$(call top_refresh,$(TOP_FLOW)/tapcell.tcl,$(TOP_INPUTS)/tapcell.tcl,2_3_floorplan_tapcell)
	$(call top_refresh,$(TOP_BUILD)/floorplan/mesh.tcl,$(TOP_INPUTS)/mesh.tcl,2_4_floorplan_pdn)
	$(call top_refresh,$(TOP_FLOW)/pdn.tcl,$(TOP_INPUTS)/pdn.tcl,2_4_floorplan_pdn)
	$(call top_refresh,$(TOP_FLOW)/pre_cts.tcl,$(TOP_INPUTS)/pre_cts.tcl,4_1_cts)
	$(call top_refresh,$(TOP_FLOW)/post_cts.tcl,$(TOP_INPUTS)/post_cts.tcl,4_1_cts)
	$(call top_refresh,tools/top_tree_repair.tcl,$(TOP_INPUTS)/top_tree_repair.tcl,4_1_cts)
	$(call top_refresh,tools/top_hold_repair.tcl,$(TOP_INPUTS)/top_hold_repair.tcl,4_1_cts)
	$(call top_refresh,$(TOP_FLOW)/layer_rc.tcl,$(TOP_INPUTS)/layer_rc.tcl,6_final)
	@mkdir -p $(TOP_RESULTS)
	$(call top_refresh,$(TOP_INPUTS)/xbar_top.v,$(TOP_RESULTS)/1_2_yosys.v,1_synth)
	$(call top_refresh,$(TOP_INPUTS)/xbar_top.sdc,$(TOP_RESULTS)/1_2_yosys.sdc,1_synth)

floorplan-xbar_top: inputs-xbar_top
	$(TOP_ORFS) floorplan
	$(MAKE) --no-print-directory $(TOP_BUILD)/floorplan.def

$(TOP_BUILD)/floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	$(call top_def,$<,$@)

place-xbar_top: inputs-xbar_top
	$(TOP_ORFS) place place_repair_timing
	$(MAKE) --no-print-directory $(TOP_BUILD)/placed.def $(TOP_BUILD)/place/xbar_top.v \
	  $(TOP_BUILD)/reports/placed_slow.txt $(TOP_BUILD)/reports/placed_fast.txt

$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(call top_def,$<,$@)

# The stitched netlist, for the chain traces and flushes of tools/scan.mk
$(TOP_BUILD)/place/xbar_top.v: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	@mkdir -p $(dir $@)
	printf '%s\n' 'read_db $<' 'set taps {}' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] {' \
	  '  if { [string match TAPCELL* [$$master getName]] } { lappend taps [$$master getName] } } }' \
	  'write_verilog -remove_cells $$taps $@.part' > $(TOP_BUILD)/write_verilog.tcl
	$(PIN) $(LAYPNR) -exit $(TOP_BUILD)/write_verilog.tcl > $(TOP_BUILD)/write_verilog.log
	mv $@.part $@

$(TOP_BUILD)/reports/placed_%.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(call top_report,$<,placed,$*)

cts-xbar_top: place-xbar_top
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory $(TOP_BUILD)/reports/cts_slow.txt $(TOP_BUILD)/reports/cts_fast.txt

$(TOP_BUILD)/reports/cts_%.txt: $(TOP_RESULTS)/4_cts.odb
	$(call top_report,$<,cts,$*)

route-xbar_top: cts-xbar_top
	$(TOP_ORFS) route
	$(MAKE) --no-print-directory $(TOP_BUILD)/routed.def $(TOP_BUILD)/reports/routed_slow.txt $(TOP_BUILD)/reports/routed_fast.txt

$(TOP_BUILD)/routed.def: $(TOP_RESULTS)/5_route.odb
	$(call top_def,$<,$@)
$(TOP_BUILD)/reports/routed_%.txt: $(TOP_RESULTS)/5_route.odb
	$(call top_report,$<,routed,$*)

final-xbar_top: route-xbar_top $(PORT_FINAL_TARGET)
	test -f $(PORT_GDS) || { echo "missing input $(PORT_GDS)"; exit 1; }
	$(call top_refresh,$(PORT_GDS),$(TOP_INPUTS)/xbar_port.gds,6_final)
	$(TOP_ORFS) finish
	@mkdir -p $(TOP_BUILD)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/xbar_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/xbar_top.gds
	$(call top_report,$(TOP_RESULTS)/6_final.odb,final,slow,TOP_SPEF=$(TOP_RESULTS)/6_final.spef)
	$(call top_report,$(TOP_RESULTS)/6_final.odb,final,fast,TOP_SPEF=$(TOP_RESULTS)/6_final.spef)

# laypnr's database is passed on as DEF
define top_def
	echo 'read_db $(1); write_def $(2).part' > $(TOP_BUILD)/write_def.tcl
	$(PIN) $(LAYPNR) -exit $(TOP_BUILD)/write_def.tcl > $(TOP_BUILD)/write_def.log
	mv $(2).part $(2)
endef

# Timing of one stage at one corner, in $(TOP_BUILD)/reports/STAGE_CORNER.txt
define top_report
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report_timing.tcl) RUN_LOG_NAME_STEM=report_$(2)_$(3) \
	  TOP_ODB=$(abspath $(1)) TOP_CORNER=$(3) TOP_STAGE=$(2) TOP_SDC=$(TOP_INPUTS)/xbar_top.sdc $(4) \
	  TOP_OUT=$(abspath $(TOP_BUILD))/reports > /dev/null
	cat $(TOP_BUILD)/reports/$(2)_$(3).txt
endef

image-xbar_top: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $(TOP_BUILD)/placed.def) TOP_INPUTS=$(TOP_INPUTS) \
	  IMAGE=$(abspath $(TOP_BUILD)/layout_large.png) IMAGE_WIDTH=2400 \
	  $(PIN) $(OPENROAD) -no_init -exit $(TOP_FLOW)/save_image.tcl > $(TOP_BUILD)/image.log
	@# The viewer leaves out cells under a pixel, so the picture is drawn large and then scaled.
	convert $(TOP_BUILD)/layout_large.png -resize 800x doc/layout_top.png

# The routed clock nets over the final layout
image-clock-xbar_top: $(TOP_BUILD)/final/xbar_top.def
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $<) TOP_INPUTS=$(TOP_INPUTS) IMAGE_CLOCK=1 \
	  IMAGE=$(abspath $(TOP_BUILD)/layout_clock_large.png) IMAGE_WIDTH=2400 \
	  $(PIN) $(OPENROAD) -no_init -exit $(TOP_FLOW)/save_image.tcl > $(TOP_BUILD)/image_clock.log
	convert $(TOP_BUILD)/layout_clock_large.png -resize 800x doc/layout_top_clock.png

CELL_LEFS := $(foreach vt,L R SL,--cell-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan-xbar_top: place-xbar_top
	python3 scripts/check_floorplan.py --def $(TOP_BUILD)/placed.def --config $(TOP_FLOW)/config.mk --level top \
	  --lef $(TOP_INPUTS)/xbar_port.lef --lef $(SRAM_LEF) $(CELL_LEFS) --stitched-later 16

# One SRAM of the placed top turned R90 must be caught, and nothing else
test-check-floorplan: place-xbar_top
	python3 tests/cases/xbar_top_sram_r90.py $(TOP_BUILD)/placed.def $(TOP_BUILD)/sram_r90.def
	! python3 scripts/check_floorplan.py --def $(TOP_BUILD)/sram_r90.def --config $(TOP_FLOW)/config.mk \
	  --level top --lef $(TOP_INPUTS)/xbar_port.lef --lef $(SRAM_LEF) --stitched-later 16 > $(TOP_BUILD)/sram_r90.txt
	grep -q "^FAIL  SRAM orientation: .*input buffer 3: MY and R90" $(TOP_BUILD)/sram_r90.txt
	test $$(grep -c "^FAIL" $(TOP_BUILD)/sram_r90.txt) -eq 1

early-xbar_top: place-xbar_top
	$(PIN) signoff run signoff/xbar_top.toml --early $(TOP_BUILD)/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/xbar_top.early

ci-floorplan: check-floorplan-xbar_top test-check-floorplan

ci-early: early-xbar_top
