ENGINE_BUILD = build/azc_engine
ENGINE_THREADS = 6
ENGINE_CONFIG = flow/engine/config.mk
ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) NUM_CORES=$(ENGINE_THREADS)
ENGINE_RESULTS = $(ENGINE_BUILD)/results/ihp-sg13g2/azc_engine/base
ENGINE_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/azc_engine.json"))["files"]))')
export ENGINE_VERILOG

.PHONY: grade engine-synth engine-floorplan engine-pdn engine-place FORCE

# GRADE
# The grade is read from the installed kit on every run; grade.py rewrites its files only when they change.
grade:
	python3 scripts/grade.py --out build/grade

build/grade/grade.tcl: grade

# INPUT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so that a
# stage reruns on new content and not on a new date.
ENGINE_SYNTH_INPUTS = $(ENGINE_CONFIG) designs/azc_engine.json $(ENGINE_VERILOG) constraints/azc_engine.sdc build/grade/grade.tcl
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_BUILD)/synth.odb flow/tcl/engine_common.tcl flow/tcl/engine_floorplan.tcl \
                          constraints/azc_engine.sdc build/grade/grade.tcl
ENGINE_PDN_INPUTS = $(ENGINE_BUILD)/floorplan.odb flow/tcl/engine_common.tcl flow/tcl/engine_pdn.tcl \
                    constraints/azc_engine.sdc build/grade/grade.tcl
ENGINE_PLACE_INPUTS = $(ENGINE_BUILD)/pdn.odb flow/tcl/engine_common.tcl flow/tcl/engine_place.tcl \
                      constraints/azc_engine.sdc build/grade/grade.tcl

$(ENGINE_BUILD)/stamps/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ENGINE_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/stamps/synth.inputs: build/grade/grade.tcl
$(ENGINE_BUILD)/stamps/floorplan.inputs: $(ENGINE_BUILD)/synth.odb
$(ENGINE_BUILD)/stamps/pdn.inputs: $(ENGINE_BUILD)/floorplan.odb
$(ENGINE_BUILD)/stamps/place.inputs: $(ENGINE_BUILD)/pdn.odb

# SYNTHESIS
engine-synth: $(ENGINE_BUILD)/synth.odb

$(ENGINE_BUILD)/synth.odb: $(ENGINE_BUILD)/stamps/synth.inputs
	rm -f $@ $(ENGINE_BUILD)/synth.v
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) synth
	cp $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_BUILD)/synth.v
	cp $(ENGINE_RESULTS)/1_synth.odb $@

# OWN STAGES
# Each stage runs in openroad with the ORFS environment of the engine, and writes its database last,
# so a missing database marks a failed stage.
engine-floorplan: $(ENGINE_BUILD)/floorplan.odb
engine-pdn: $(ENGINE_BUILD)/pdn.odb
engine-place: $(ENGINE_BUILD)/place.odb

$(ENGINE_BUILD)/floorplan.odb $(ENGINE_BUILD)/pdn.odb $(ENGINE_BUILD)/place.odb: $(ENGINE_BUILD)/%.odb: $(ENGINE_BUILD)/stamps/%.inputs
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(ENGINE_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/engine_$*.tcl) RUN_LOG_NAME_STEM=engine_$*
	test -s $@
