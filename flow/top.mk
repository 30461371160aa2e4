TOP_BUILD = build/vardar_azc
TOP_THREADS = 8
TOP_CONFIG = flow/top/config.mk
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_THREADS)
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/vardar_azc/base
# The engine's own module is left out: it comes from the engine's Liberty view as a black box, and
# read_slang's black box of the RTL module clashes with that view in the hierarchy pass.
TOP_VERILOG ?= rtl/azc_pkg.sv $(filter-out rtl/azc_pkg.sv rtl/azc_engine.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/vardar_azc.sdc

# ENGINE VIEWS
# The views are written from one stage of the engine's database, named here. Each view is its own
# openroad session with the engine's ORFS settings.
ENGINE_VIEW_STAGE ?= final
ENGINE_VIEW_BUILD ?= build/azc_engine
ENGINE_VIEWS ?= $(ENGINE_VIEW_BUILD)/views
ENGINE_VIEW_SDC ?= constraints/azc_engine.sdc
ENGINE_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/engine/config.mk \
                   NUM_CORES=$(TOP_THREADS)
ENGINE_VIEW_FILES = $(ENGINE_VIEWS)/azc_engine.lef $(ENGINE_VIEWS)/azc_engine_slow.lib $(ENGINE_VIEWS)/azc_engine_fast.lib \
                    $(ENGINE_VIEWS)/azc_engine_typ.lib
# The engine's settings name no typical corner, whose view needs the SRAMs' typical Liberty too.
ENGINE_VIEW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ENGINE_VIEW_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(ENGINE_VIEW_SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
                       $(ENGINE_VIEW_SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
export TOP_VERILOG TOP_SDC ENGINE_VIEWS ENGINE_VIEW_STAGE ENGINE_VIEW_BUILD ENGINE_VIEW_SDC

.PHONY: engine-views top-synth top-floorplan top-pdn top-place top-groute top-cts top-route top-final top-gds \
        top-back top-check engine-check check-floorplan-case FORCE

engine-views: $(ENGINE_VIEW_FILES)

$(ENGINE_VIEWS)/stamps/views.inputs: $(ENGINE_VIEW_BUILD)/$(ENGINE_VIEW_STAGE).odb flow/tcl/engine_views.tcl \
                                     $(ENGINE_VIEW_SDC) build/grade/grade.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_VIEWS)/azc_engine.lef: $(ENGINE_VIEWS)/stamps/views.inputs
	rm -f $@
	ENGINE_VIEW=lef $(ENGINE_VIEW_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/engine_views.tcl) RUN_LOG_NAME_STEM=engine_views_lef
	test -s $@

$(ENGINE_VIEWS)/azc_engine_%.lib: $(ENGINE_VIEWS)/stamps/views.inputs
	rm -f $@
	ENGINE_VIEW=$* TYP_LIB_FILES="$(ENGINE_VIEW_TYP_LIBS)" $(ENGINE_VIEW_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/engine_views.tcl) \
	    RUN_LOG_NAME_STEM=engine_views_$*
	test -s $@

# INPUT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so that a
# stage reruns on new content and not on a new date.
TOP_STAGE_COMMON = flow/tcl/top_common.tcl $(TOP_SDC) build/grade/grade.tcl $(ENGINE_VIEW_FILES)

$(TOP_BUILD)/stamps/synth.inputs: $(TOP_CONFIG) $(TOP_VERILOG) $(TOP_SDC) build/grade/grade.tcl $(ENGINE_VIEW_FILES)
$(TOP_BUILD)/stamps/floorplan.inputs: $(TOP_BUILD)/synth.odb flow/tcl/top_floorplan.tcl $(TOP_STAGE_COMMON)
$(TOP_BUILD)/stamps/pdn.inputs: $(TOP_BUILD)/floorplan.odb flow/tcl/top_pdn.tcl $(TOP_STAGE_COMMON)
$(TOP_BUILD)/stamps/place.inputs: $(TOP_BUILD)/pdn.odb flow/tcl/top_place.tcl $(TOP_STAGE_COMMON)
$(TOP_BUILD)/stamps/groute.inputs: $(TOP_BUILD)/place.odb flow/tcl/top_groute.tcl $(TOP_STAGE_COMMON)
$(TOP_BUILD)/stamps/cts.inputs: $(TOP_BUILD)/place.odb flow/tcl/top_cts.tcl flow/tcl/top_hold_shift.tcl $(TOP_STAGE_COMMON)
$(TOP_BUILD)/stamps/route.inputs: $(TOP_BUILD)/cts.odb flow/tcl/top_route.tcl flow/tcl/top_long_wires.tcl $(TOP_STAGE_COMMON)

$(TOP_BUILD)/stamps/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
top-synth: $(TOP_BUILD)/synth.odb

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/stamps/synth.inputs
	rm -f $@ $(TOP_BUILD)/synth.v
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@

# OWN STAGES
# Each stage runs in openroad with the top's ORFS settings and writes its database last, so a
# missing database marks a failed stage.
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-groute: $(TOP_BUILD)/groute.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.odb $(TOP_BUILD)/groute.odb \
$(TOP_BUILD)/route.odb: \
$(TOP_BUILD)/%.odb: $(TOP_BUILD)/stamps/%.inputs
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/top_$*.tcl) RUN_LOG_NAME_STEM=top_$*
	test -s $@

# The tree and its repair under the flow's constraints, then hold repair under shift mode's.
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stamps/cts.inputs
	rm -f $@ $(TOP_BUILD)/cts_flow.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/top_cts.tcl) RUN_LOG_NAME_STEM=top_cts
	SIGNOFF_MODE=shift $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/top_hold_shift.tcl) RUN_LOG_NAME_STEM=top_hold_shift
	test -s $@

# FINAL DATABASE AND GDS
# The engines' GDS is the engine's own final layout, with its SRAMs and cells inside.
# The final database is the last fix's patch of the ECO's database.
TOP_FINAL_STAGE = last_fix
TOP_LAYOUT_LEFS = $(ENGINE_LAYOUT_LEFS) $(ENGINE_VIEWS)/azc_engine.lef
TOP_LAYOUT_GDS = $(ENGINE_PLATFORM)/gds/sg13g2_stdcell.gds $(ENGINE_BUILD)/final.gds

top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-back: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_FINAL_STAGE).odb
	for kind in def v spef; do cp $(TOP_BUILD)/$(TOP_FINAL_STAGE).$$kind $(TOP_BUILD)/final.$$kind; done
	cp $< $@

# Replaced only when its content changes, as for the engine
$(TOP_BUILD)/klayout.lyt: flow/top.mk $(ENGINE_VIEWS)/azc_engine.lef
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_PLATFORM)/sg13g2.lyt --output $@.new \
	    --lef-files $(TOP_LAYOUT_LEFS) --reference-dir $(TOP_BUILD) --map-files $(ENGINE_PLATFORM)/sg13g2.map
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt $(ENGINE_BUILD)/final.gds
	rm -f $@
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=vardar_azc -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_LAYOUT_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	    -rd layer_map=$(ENGINE_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

# FLOORPLAN CHECK
# The check reads a placed database with the level's ORFS settings in the environment.
TOP_CHECK = $(abspath scripts/check_floorplan.py)
TOP_LOGS = $(TOP_BUILD)/logs/ihp-sg13g2/vardar_azc/base

top-check: $(TOP_BUILD)/place.odb
	$(TOP_ORFS) run RUN_SCRIPT="$(TOP_CHECK) $(abspath $<)" RUN_LOG_NAME_STEM=check_floorplan

engine-check: $(ENGINE_VIEW_BUILD)/place.odb
	$(ENGINE_VIEW_ORFS) run RUN_SCRIPT="$(TOP_CHECK) $(abspath $<)" RUN_LOG_NAME_STEM=check_floorplan

# The bad case must fail, and for each of the faults that it holds.
FLOORPLAN_CASE_FAULTS = "macro orientation" "row channel" "channel keep-out" "notch keep-out" \
                        "pin side pixel_\*" "pin place h\* irq" "port edge u_engine1" "scan chain scan_in\[0\]: not stitched yet"

check-floorplan-case:
	if $(TOP_ORFS) run RUN_SCRIPT="$(TOP_CHECK) $(abspath tests/cases/floorplan_bad.def) \
	       $(abspath tests/cases/floorplan_bad_engine.lef)" RUN_LOG_NAME_STEM=check_floorplan_case; then \
	    echo "check-floorplan-case: the bad case passed"; exit 1; fi
	for fault in $(FLOORPLAN_CASE_FAULTS); do \
	    grep -q "^FAIL $$fault" $(TOP_LOGS)/check_floorplan_case.log || { echo "check-floorplan-case: no FAIL $$fault"; exit 1; }; \
	done
	@echo "check-floorplan-case: the bad case failed as expected"

# CLOCK TRUNK REPORT
# As for the engine: every trunk net on the trunk rule and on Metal4 and Metal5 only.
.PHONY: top-trunk
top-trunk: $(TOP_BUILD)/reports/route_trunk.txt

$(TOP_BUILD)/reports/route_trunk.txt: $(TOP_BUILD)/final.odb scripts/trunk_report.py
	python3 scripts/trunk_report.py $(TOP_BUILD)/final.def $(TOP_BUILD)/reports/$(TOP_FINAL_STAGE)_trunk_nets.txt > $@.new; \
	    status=$$?; tail -1 $@.new; test $$status -eq 0
	mv $@.new $@

# ROW CHANNEL LOAD
# The share of the channel's horizontal tracks that the routed top's guides take, at cuts every 50 um
.PHONY: top-channel
top-channel: $(TOP_BUILD)/reports/route_channel_load.rpt

$(TOP_BUILD)/reports/route_channel_load.rpt: $(TOP_BUILD)/final.odb flow/tcl/top_channel.tcl
	TOP_CHANNEL_DB=$(abspath $<) TOP_CHANNEL_REPORT=$(abspath $@) $(TOP_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/tcl/top_channel.tcl) RUN_LOG_NAME_STEM=top_channel
	test -s $@

# ROW CHANNEL NETS
# What the channel's east half carries, by unit, at a cut halfway between the spine and the notch
# corner. A report that explains the load; nothing passes or fails on it.
TOP_CHANNEL_CUT_UM ?= 2000
.PHONY: top-channel-nets
top-channel-nets: $(TOP_BUILD)/reports/route_channel_nets.rpt

$(TOP_BUILD)/reports/route_channel_nets.rpt: $(TOP_BUILD)/final.odb flow/tcl/top_channel_nets.tcl
	TOP_CHANNEL_DB=$(abspath $<) TOP_CHANNEL_NETS_REPORT=$(abspath $@) TOP_CHANNEL_CUT_UM=$(TOP_CHANNEL_CUT_UM) \
	    $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/top_channel_nets.tcl) RUN_LOG_NAME_STEM=top_channel_nets
	test -s $@

# ROW CHANNEL EVIDENCE
# Router violations, the trunk rule and detours in the routed top's row channel. The DRC report
# and the logs are those of the stage that made the final database.
TOP_CHANNEL_LEFS = $(ENGINE_PLATFORM)/lef/sg13g2_stdcell.lef $(ENGINE_VIEWS)/azc_engine.lef
.PHONY: top-channel-evidence
top-channel-evidence: $(TOP_BUILD)/reports/route_channel_evidence.txt

$(TOP_BUILD)/reports/route_channel_evidence.txt: $(TOP_BUILD)/final.odb scripts/channel_evidence.py scripts/trunk_report.py
	python3 scripts/channel_evidence.py $(TOP_BUILD)/final.def $(TOP_BUILD)/reports/$(TOP_FINAL_STAGE)_drc.rpt \
	    $(TOP_BUILD)/reports/$(TOP_FINAL_STAGE)_trunk_nets.txt $(addprefix --lef ,$(TOP_CHANNEL_LEFS)) \
	    $(foreach stage,route eco $(filter-out eco,$(TOP_FINAL_STAGE)),--route-log $(TOP_LOGS)/top_$(stage).log) > $@.new; \
	    status=$$?; tail -1 $@.new; test $$status -eq 0
	mv $@.new $@
