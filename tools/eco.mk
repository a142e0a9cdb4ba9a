# Release 1.1: the change of eco/ as an ECO on the routed top of release 1.0
# (included after top.mk)
#
#   make eco-src            the RTL and bench of 1.1: rtl/ and tb/ with eco/*.patch applied, in build/eco/src
#   make synth-eco          synthesis of the 1.1 top
#   make eco-points         the equivalence checker's points of the 1.0 and 1.1 netlists, equal or not
#   make eco-netlist        the routed 1.0 netlist with the changed cones of 1.1 (scripts/eco_netlist.py)
#   make eco-xbar_top       the ECO stage on the routed base, in the flow's variant eco
#   make final-eco-xbar_top fill, GDS, parasitics and the final netlist of the ECO'd top
#   make eqcheck-eco        the ECO'd top's final netlist proved equal to the 1.1 RTL

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := designs/xbar_top_eco.json
ECO_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_RESULTS  := $(abspath $(TOP_BUILD))/results/asap7/xbar_top/eco
ECO_INPUTS   := $(TOP_INPUTS)/eco
ECO_FINAL    := $(TOP_BUILD)/eco_final
ECO_STITCH   := $(ECO_DIR)/stitch.log
ECO_LEFS     := $(foreach vt,L R SL,--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(LEF_DIR)/fakeregfile_128x64.lef --lef $(TOP_INPUTS)/xbar_port.lef

.PHONY: eco-src synth-eco eco-points eco-netlist eco-xbar_top final-eco-xbar_top eqcheck-eco image-eco-xbar_top

# Sources of 1.1
eco-src: $(ECO_SRC)/done

$(ECO_SRC)/done: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macro/*.sv tb/*.sv tb/scan/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesis of 1.1, by the script and constraints of 1.0
synth-eco: $(ECO_DIR)/synth/done

$(ECO_DIR)/synth/done: $(ECO_SRC)/done tools/synth.tcl constraints/xbar_top/func.sdc
	rm -rf $(ECO_DIR)/synth/run
	mkdir -p $(ECO_DIR)/synth/run
	$(PIN) env THREADS=$(THREADS) gatesyn --run-record $(ECO_DIR)/synth/run/record.json tools/synth.tcl \
		xbar_top $(ECO_DIR)/synth/run constraints/xbar_top/func.sdc $(ECO_FILES) > $(ECO_DIR)/synth/run/synth.log 2>&1
	$(call update,$(ECO_DIR)/synth/run/xbar_top.v,$(ECO_DIR)/synth/xbar_top.v,)
	touch $@

# The routed base as a netlist
$(ECO_DIR)/base_routed.v: $(TOP_RESULTS)/5_2_route.odb
	@mkdir -p $(ECO_DIR)
	printf '%s\n' 'read_db $<' 'write_verilog $@.part' > $(ECO_DIR)/write_base.tcl
	$(PIN) $(LAYPNR) -exit $(ECO_DIR)/write_base.tcl > $(ECO_DIR)/write_base.log
	mv $@.part $@

# The base that [frozen] compares with
$(ECO_DIR)/start.def: $(TOP_RESULTS)/5_2_route.odb
	@mkdir -p $(ECO_DIR)
	printf '%s\n' 'read_db $<' 'write_def $@.part' > $(ECO_DIR)/write_start.tcl
	$(PIN) $(LAYPNR) -exit $(ECO_DIR)/write_start.tcl > $(ECO_DIR)/write_start.log
	mv $@.part $@

# The base's netlist with the changed cones, and the chains' lengths after the change
eco-netlist: $(ECO_DIR)/xbar_top_eco.v

$(ECO_DIR)/xbar_top_eco.v: $(ECO_DIR)/base_routed.v $(ECO_DIR)/synth/done scripts/eco_netlist.py
	$(PIN) $(PYTHON) scripts/eco_netlist.py --routed $(ECO_DIR)/base_routed.v --new $(ECO_DIR)/synth/xbar_top.v \
		--block u_registers. $(ECO_LEFS) --stitch-log $(TOP_BUILD)/logs/asap7/xbar_top/base/4_1_cts.log \
		--stitch-out $(ECO_STITCH) --out $@.part --summary $(ECO_DIR)/eco_netlist.json
	mv $@.part $@

# Compare points of the 1.0 and 1.1 netlists: which are equal, which differ
ECO_POINTS := $(abspath $(ECO_DIR))/points
eco-points: $(ECO_POINTS)/points.txt

$(ECO_POINTS)/points.txt: $(TOP_DIR)/synth/done $(ECO_DIR)/synth/done scripts/eco_points.py tools/eco_points_job.sh
	rm -rf $(ECO_POINTS)
	mkdir -p $(ECO_POINTS)
	PORT_LIB=$(abspath $(TOP_INPUTS)/xbar_port_slow.lib) $(PIN) sh tools/eco_points_job.sh run $(ECO_POINTS) \
		$(abspath $(TOP_DIR)/synth/xbar_top.v) $(abspath $(ECO_DIR)/synth/xbar_top.v) > $(ECO_POINTS)/run.log 2>&1 || \
		{ tail -20 $(ECO_POINTS)/run.log; exit 1; }
	cp $(ECO_POINTS)/summary.txt $@

# The ECO stage. It restarts when the netlist of the change, its script or
# the base differ in content from what it ran on.
# The stage runs on its own pinned thread count, since its repairs and routing
# repeat exactly only at one count, whatever the rest of the build takes.
ECO_THREADS ?= 8
ECO_ORFS = $(TOP_ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco XBAR_ECO_NETLIST=$(ECO_INPUTS)/xbar_top_eco.v

define eco_refresh
	@mkdir -p $(dir $(2))
	@if ! cmp -s $(1) $(2); then cp $(1) $(2); echo "$(notdir $(2)) changed: the ECO restarts"; \
	  rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_route.* \
	    $(ECO_RESULTS)/6_*; fi
endef

eco-xbar_top: route-xbar_top $(ECO_DIR)/xbar_top_eco.v
	$(call eco_refresh,$(ECO_DIR)/xbar_top_eco.v,$(ECO_INPUTS)/xbar_top_eco.v)
	$(call eco_refresh,tools/top_eco.tcl,$(ECO_INPUTS)/top_eco.tcl)
	$(call eco_refresh,$(TOP_RESULTS)/5_2_route.odb,$(ECO_RESULTS)/5_2_route_base.odb)
	$(call eco_refresh,$(TOP_RESULTS)/5_1_grt.sdc,$(ECO_RESULTS)/5_1_grt.sdc)
	test -f $(ECO_RESULTS)/5_2_route.odb || \
		$(ECO_ORFS) run RUN_SCRIPT=$(ECO_INPUTS)/top_eco.tcl RUN_LOG_NAME_STEM=5_2_eco

# Fill cells, GDS and the final reports of the ECO'd top, by the flow's own steps
final-eco-xbar_top: eco-xbar_top $(PORT_FINAL_TARGET) $(ECO_DIR)/start.def
	test -f $(PORT_GDS) || { echo "missing input $(PORT_GDS)"; exit 1; }
	$(call top_refresh,$(PORT_GDS),$(TOP_INPUTS)/xbar_port.gds,6_final)
	$(ECO_ORFS) -o $(ECO_RESULTS)/5_2_route.odb -o $(ECO_RESULTS)/5_1_grt.sdc finish
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/xbar_top.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/xbar_top.gds
	$(call top_report,$(ECO_RESULTS)/6_final.odb,eco_final,slow,TOP_SPEF=$(ECO_RESULTS)/6_final.spef)
	$(call top_report,$(ECO_RESULTS)/6_final.odb,eco_final,fast,TOP_SPEF=$(ECO_RESULTS)/6_final.spef)

# The ECO'd top's final netlist against the 1.1 RTL, in three proofs that
# chain, all with scan_en and test_mode held low and the partitions and SRAMs
# compared at their pins:
#   synth_self  the 1.1 netlist (scan outputs off, small modules inlined)
#               against its copy with every clock gate unfolded into an enable
#   final       the ECO'd netlist against the 1.1 netlist, register by
#               register, both unfolded and each unfolding proved; the two
#               scan lockup latches are cut, their outputs left free
#   rtl         the 1.1 RTL against the unfolded 1.1 netlist, registers free
# A direct proof of the ECO'd netlist against the RTL found no relation
# between the registers, since the layout's clock gates and the RTL's enables
# do not pair.
ECO_EQ := $(abspath $(ECO_DIR))/eqcheck
ECO_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(ECO_DESIGN)"))["clocks"]))')
ECO_TOP_RTL := $(ECO_FILES) $(ECO_SRC)/rtl/macro/fakeregfile_128x64.sv
ECO_EQ_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(abspath $(TOP_INPUTS))/xbar_port_slow.lib $(LIB_SS)
ECO_POINTS_RUN = EXPECTED='^$$' PORT_LIB=$(abspath $(TOP_INPUTS))/xbar_port_slow.lib DESIGN=$(abspath $(ECO_DESIGN)) \
	$(PIN) sh tools/eco_points_job.sh run
eqcheck-eco: $(ECO_SRC)/done $(ECO_DIR)/synth/done
	test -s $(ECO_RESULTS)/6_final.v || { echo "eqcheck-eco: no final netlist of the ECO'd top"; exit 1; }
	rm -rf $(ECO_EQ)
	mkdir -p $(ECO_EQ)/netlists $(ECO_EQ)/rtl/in
	$(PYTHON) tools/scan_out_removed.py $(ECO_DIR)/synth/xbar_top.v $(ECO_EQ)/netlists/synth_open.v
	$(PYTHON) scripts/flatten_netlist.py --top xbar_top --out $(ECO_EQ)/netlists/synth.v $(ECO_EQ)/netlists/synth_open.v
	$(PYTHON) tools/scan_out_removed.py $(ECO_RESULTS)/6_final.v $(ECO_EQ)/netlists/final.v
	$(ECO_POINTS_RUN) $(ECO_EQ)/synth_self $(ECO_EQ)/netlists/synth.v $(ECO_EQ)/netlists/synth.v \
		> $(ECO_EQ)/synth_self.log 2>&1 || { tail -20 $(ECO_EQ)/synth_self.log; exit 1; }
	$(ECO_POINTS_RUN) $(ECO_EQ)/final $(ECO_EQ)/netlists/synth.v $(ECO_EQ)/netlists/final.v \
		> $(ECO_EQ)/final.log 2>&1 || { tail -20 $(ECO_EQ)/final.log; exit 1; }
	$(PIN) gatesyn ref --top xbar_top --lib $(firstword $(LIB_SS)) --blackbox xbar_port --blackbox fakeregfile_128x64 \
		--remove-port scan_out --findings $(ECO_EQ)/rtl/in/findings.txt -o $(ECO_EQ)/rtl/in/ref.v $(ECO_TOP_RTL) \
		> $(ECO_EQ)/rtl/ref.log 2>&1
	cp $(ECO_EQ)/synth_self/netlists/golden_unfolded.v $(ECO_EQ)/rtl/in/net.v
	cp -r $(ECO_DIR)/synth/run/hints $(ECO_EQ)/rtl/in/hints
	tools/eqcheck_job.sh $(ECO_EQ)/rtl xbar_top "$(ECO_EQ_LIBS)" $(ECO_CLOCKS) \
		| sed "s#\['in/ref.v', 'in/ref.v.boxes'\]#['in/ref.v']#; s#\['in/net.v', 'in/ref.v.boxes'\]#['in/net.v']#" \
		> $(ECO_EQ)/rtl/job.yaml
	cd $(ECO_EQ)/rtl && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -h "Verdict" $(ECO_EQ)/synth_self/*/eqcheck.log $(ECO_EQ)/final/*/eqcheck.log eqcheck.log \
		| sed 's/^.*\[eqcheck\] //' | cut -c1-200; exit $$status

# Tool-neutral name for the proof, as the root Makefile calls it
.PHONY: equivalence-eco
equivalence-eco: eqcheck-eco

# Picture of the ECO's region: the cells that it added, over the final layout
image-eco-xbar_top: $(ECO_FINAL)/xbar_top.def
	awk -F'\t' '$$1 == "added" { print $$2 }' $(TOP_BUILD)/reports/asap7/xbar_top/eco/eco/cells.tsv > $(ECO_DIR)/added_cells.txt
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(abspath $<) TOP_INPUTS=$(TOP_INPUTS) IMAGE_CELLS=$(abspath $(ECO_DIR)/added_cells.txt) \
	  IMAGE=$(abspath $(ECO_DIR)/layout_eco_large.png) IMAGE_WIDTH=2400 \
	  $(PIN) $(OPENROAD) -no_init -exit $(TOP_FLOW)/save_image.tcl > $(ECO_DIR)/image.log
	convert $(ECO_DIR)/layout_eco_large.png -resize 800x doc/layout_top_eco.png
