ENGINE_BACK_THREADS = 4
ENGINE_BACK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) NUM_CORES=$(ENGINE_BACK_THREADS)

# The views, the GDS and sign-off read final.odb, which is a copy of this stage's database.
ENGINE_FINAL_STAGE = eco
ENGINE_FINAL_ODB = $(ENGINE_BUILD)/final.odb

.PHONY: engine-scan engine-cts engine-route engine-final engine-gds engine-back

# INPUT STAMPS
ENGINE_BACK_COMMON = flow/tcl/engine_common.tcl flow/tcl/engine_reports.tcl constraints/azc_engine.sdc build/grade/grade.tcl
ENGINE_SCAN_INPUTS = $(ENGINE_BUILD)/place.odb flow/tcl/engine_scan.tcl $(ENGINE_BACK_COMMON)
ENGINE_CTS_INPUTS = $(ENGINE_BUILD)/scan.odb flow/tcl/engine_cts.tcl $(ENGINE_BACK_COMMON)
ENGINE_ROUTE_INPUTS = $(ENGINE_BUILD)/cts.odb flow/tcl/engine_route.tcl $(ENGINE_BACK_COMMON)

$(ENGINE_BUILD)/stamps/scan.inputs: $(ENGINE_BUILD)/place.odb
$(ENGINE_BUILD)/stamps/cts.inputs: $(ENGINE_BUILD)/scan.odb
$(ENGINE_BUILD)/stamps/route.inputs: $(ENGINE_BUILD)/cts.odb

# SCAN, CLOCK TREE AND ROUTING
engine-scan: $(ENGINE_BUILD)/scan.odb
engine-cts: $(ENGINE_BUILD)/cts.odb
engine-route: $(ENGINE_BUILD)/route.odb

$(ENGINE_BUILD)/scan.odb $(ENGINE_BUILD)/cts.odb $(ENGINE_BUILD)/route.odb: $(ENGINE_BUILD)/%.odb: $(ENGINE_BUILD)/stamps/%.inputs
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(ENGINE_BACK_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/engine_$*.tcl) RUN_LOG_NAME_STEM=engine_$*
	test -s $@

# FINAL DATABASE
engine-final: $(ENGINE_FINAL_ODB)

$(ENGINE_FINAL_ODB): $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).odb
	for kind in def v spef; do cp $(ENGINE_BUILD)/$(ENGINE_FINAL_STAGE).$$kind $(ENGINE_BUILD)/final.$$kind; done
	cp $< $@

# GDS
# KLayout reads the LEFs by paths relative to the DEF's folder, so the technology file is written
# for build/azc_engine. Streamed from elsewhere, the GDS would lose its vias with only a warning.
# The file is replaced only when its content changes, because the makefile that it depends on is
# new in every checkout and would otherwise have the GDS streamed again.
ENGINE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ENGINE_LAYOUT_LEFS = $(ENGINE_PLATFORM)/lef/sg13g2_tech.lef $(ENGINE_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(foreach macro,$(ENGINE_SRAMS),$(ENGINE_SRAM_DIR)/lef/$(macro).lef)
ENGINE_LAYOUT_GDS = $(ENGINE_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(ENGINE_SRAMS),$(ENGINE_SRAM_DIR)/gds/$(macro).gds)

engine-gds: $(ENGINE_BUILD)/final.gds

$(ENGINE_BUILD)/klayout.lyt: flow/engine_back.mk
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_PLATFORM)/sg13g2.lyt --output $@.new \
	    --lef-files $(ENGINE_LAYOUT_LEFS) --reference-dir $(ENGINE_BUILD) --map-files $(ENGINE_PLATFORM)/sg13g2.map
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The SRAMs' bit-cell kit cells are empty in the macros' GDS, as the platform allows.
$(ENGINE_BUILD)/final.gds: $(ENGINE_FINAL_ODB) $(ENGINE_BUILD)/klayout.lyt
	rm -f $@
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=azc_engine -rd in_def=$(ENGINE_BUILD)/final.def -rd in_files="$(ENGINE_LAYOUT_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ENGINE_BUILD)/klayout.lyt \
	    -rd layer_map=$(ENGINE_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

engine-back: $(ENGINE_BUILD)/final.gds

# CLOCK TRUNK REPORT
# Fails when a trunk net lacks the trunk rule or has wire outside Metal4 and Metal5. The report of a
# failed check stays in route_trunk.txt.new.
.PHONY: engine-trunk
engine-trunk: $(ENGINE_BUILD)/reports/route_trunk.txt

$(ENGINE_BUILD)/reports/route_trunk.txt: $(ENGINE_FINAL_ODB) scripts/trunk_report.py
	python3 scripts/trunk_report.py $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/reports/cts_trunk_nets.txt > $@.new; \
	    status=$$?; tail -1 $@.new; test $$status -eq 0
	mv $@.new $@
