# Layout of the slice top with laypnr through ORFS (included by the Makefile)
#
# Inputs are copied into $(TOP_INPUTS) only when their content differs, and a changed input
# removes the results of its stage and every later one, so a run restarts where it must.

TOP_BUILD   := $(BUILD)/xbar_top
TOP_INPUTS  := $(abspath $(TOP_BUILD)/inputs)
TOP_RESULTS := $(abspath $(TOP_BUILD))/results/asap7/xbar_top/base
TOP_FLOW    := flow/xbar_top
TOP_CPUS    ?= 0-3
TOP_THREADS ?= 4
LAYPNR      ?= $(shell command -v laypnr)
OPENROAD    ?= $(shell command -v openroad)
SRAM_LEF    := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# The synthesized top and the partition's abstract, or stand-ins until they exist
TOP_NETLIST   ?= $(firstword $(wildcard $(BUILD)/xbar_top/synth/xbar_top.v) /tmp/xbar_stub/real/xbar_top.v)
TOP_SDC       ?= $(firstword $(wildcard constraints/xbar_top/func.sdc) /tmp/xbar_stub/xbar_top_stub.sdc)
PORT_ABSTRACT := $(BUILD)/xbar_port/results/asap7/xbar_port/base
PORT_LEF      ?= $(firstword $(wildcard $(PORT_ABSTRACT)/xbar_port.lef) $(TOP_BUILD)/stub/xbar_port.lef)
PORT_LIB      ?= $(firstword $(wildcard $(PORT_ABSTRACT)/xbar_port.lib) $(TOP_BUILD)/stub/xbar_port.lib)

TOP_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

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

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)) \
  TOP_INPUTS=$(TOP_INPUTS) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: stub-xbar_port inputs-xbar_top floorplan-xbar_top place-xbar_top image-xbar_top check-floorplan-xbar_top \
  test-check-floorplan ci-floorplan

$(TOP_BUILD)/stub/xbar_port.lef $(TOP_BUILD)/stub/xbar_port.lib: doc/interface.rst $(TOP_FLOW)/partition_stub.py
	@mkdir -p $(TOP_BUILD)/stub
	python3 $(TOP_FLOW)/partition_stub.py --interface doc/interface.rst \
	  --lef $(TOP_BUILD)/stub/xbar_port.lef --lib $(TOP_BUILD)/stub/xbar_port.lib

stub-xbar_port: $(TOP_BUILD)/stub/xbar_port.lef

inputs-xbar_top: $(PORT_LEF) $(PORT_LIB)
	@test -f $(TOP_NETLIST) || { echo "no top netlist at $(TOP_NETLIST)"; exit 1; }
	@test -f $(TOP_SDC) || { echo "no top constraints at $(TOP_SDC)"; exit 1; }
	$(call top_refresh,$(TOP_NETLIST),$(TOP_INPUTS)/xbar_top.v,1_synth)
	$(call top_refresh,$(TOP_SDC),$(TOP_INPUTS)/xbar_top.sdc,1_synth)
	$(call top_refresh,$(PORT_LEF),$(TOP_INPUTS)/xbar_port.lef,1_synth)
	$(call top_refresh,$(PORT_LIB),$(TOP_INPUTS)/xbar_port.lib,1_synth)
	$(call top_refresh,$(TOP_FLOW)/config.mk,$(TOP_INPUTS)/config.mk,2_1_floorplan)
	python3 $(TOP_FLOW)/floorplan.py --netlist $(TOP_INPUTS)/xbar_top.v --partition-lef $(TOP_INPUTS)/xbar_port.lef \
	  --sram-lef $(SRAM_LEF) --out $(TOP_BUILD)/floorplan --sources $(TOP_FLOW)/power_sources.toml \
	  | tee $(TOP_BUILD)/floorplan.txt
	$(call top_refresh,$(TOP_BUILD)/floorplan/floorplan.mk,$(TOP_INPUTS)/floorplan.mk,2_1_floorplan)
	$(call top_refresh,$(TOP_BUILD)/floorplan/pins.tcl,$(TOP_INPUTS)/pins.tcl,2_1_floorplan)
	$(call top_refresh,$(TOP_BUILD)/floorplan/macros.tcl,$(TOP_INPUTS)/macros.tcl,2_2_floorplan_macro)
	$(call top_refresh,$(TOP_FLOW)/regions.tcl,$(TOP_INPUTS)/regions.tcl,2_2_floorplan_macro)
	$(call top_refresh,$(TOP_FLOW)/tapcell.tcl,$(TOP_INPUTS)/tapcell.tcl,2_3_floorplan_tapcell)
	$(call top_refresh,$(TOP_BUILD)/floorplan/mesh.tcl,$(TOP_INPUTS)/mesh.tcl,2_4_floorplan_pdn)
	$(call top_refresh,$(TOP_FLOW)/pdn.tcl,$(TOP_INPUTS)/pdn.tcl,2_4_floorplan_pdn)
	$(call top_refresh,$(TOP_FLOW)/layer_rc.tcl,$(TOP_INPUTS)/layer_rc.tcl,6_report)
	@mkdir -p $(TOP_RESULTS)
	$(call top_refresh,$(TOP_INPUTS)/xbar_top.v,$(TOP_RESULTS)/1_2_yosys.v,1_synth)
	$(call top_refresh,$(TOP_INPUTS)/xbar_top.sdc,$(TOP_RESULTS)/1_2_yosys.sdc,1_synth)

floorplan-xbar_top: inputs-xbar_top
	$(TOP_ORFS) floorplan
	$(MAKE) --no-print-directory $(TOP_BUILD)/floorplan.def

place-xbar_top: inputs-xbar_top
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory $(TOP_BUILD)/placed.def

# laypnr's database is passed on as DEF
$(TOP_BUILD)/floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	echo 'read_db $<; write_def $@' > $(TOP_BUILD)/write_def.tcl
	taskset -c $(TOP_CPUS) $(LAYPNR) -exit $(TOP_BUILD)/write_def.tcl > $(TOP_BUILD)/write_def.log
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb
	echo 'read_db $<; write_def $@' > $(TOP_BUILD)/write_def.tcl
	taskset -c $(TOP_CPUS) $(LAYPNR) -exit $(TOP_BUILD)/write_def.tcl > $(TOP_BUILD)/write_def.log

image-xbar_top: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $<) TOP_INPUTS=$(TOP_INPUTS) IMAGE=$(abspath $(TOP_BUILD)/layout_large.png) IMAGE_WIDTH=2400 \
	  taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -exit $(TOP_FLOW)/save_image.tcl > $(TOP_BUILD)/image.log
	@# The viewer leaves out cells under a pixel, so the picture is drawn large and then scaled.
	convert $(TOP_BUILD)/layout_large.png -resize 800x doc/layout_top.png

CELL_LEFS := $(foreach vt,L R SL,--cell-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-floorplan-xbar_top: $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $< --config $(TOP_FLOW)/config.mk --level top \
	  --lef $(TOP_INPUTS)/xbar_port.lef --lef $(SRAM_LEF) $(CELL_LEFS)

# The rotated SRAM in this case must be caught
test-check-floorplan: $(TOP_BUILD)/stub/xbar_port.lef
	! python3 scripts/check_floorplan.py --def tests/cases/xbar_top_sram_r90.def --config $(TOP_FLOW)/config.mk \
	  --level top --lef $(TOP_BUILD)/stub/xbar_port.lef --lef $(SRAM_LEF) > $(TOP_BUILD)/sram_r90.txt
	grep -q "^FAIL  SRAM orientation: .*input buffer 3: MY and R90" $(TOP_BUILD)/sram_r90.txt
	test $$(grep -c "^FAIL" $(TOP_BUILD)/sram_r90.txt) -eq 1

ci-floorplan: place-xbar_top check-floorplan-xbar_top test-check-floorplan
