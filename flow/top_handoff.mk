# HAND-OFF VIEWS
# Everything that chip integration takes, from the final databases of both levels and the sign-off
# command's own extraction of each. Every view that needs OpenROAD is written in a session of its own,
# and each timing view with one corner loaded.
HANDOFF_DIR = build/handoff
HANDOFF_TOP_SPEF = build/signoff/vardar_azc/parasitics
HANDOFF_ENGINE_SPEF = build/signoff/azc_engine/parasitics
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_THREADS)
HANDOFF_SESSION_INPUTS = $(TOP_BUILD)/final.odb flow/tcl/top_handoff.tcl constraints/vardar_azc.sdc build/grade/grade.tcl

# Files are named by corner role: slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast (1.32 V, -40 C).
HANDOFF_ROLES = slow typ fast
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_LIBERTY_slow_aged = $(ENGINE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ENGINE_VIEWS)/azc_engine_slow.lib
HANDOFF_LIBERTY_typ = $(ENGINE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ENGINE_VIEWS)/azc_engine_typ.lib
HANDOFF_LIBERTY_fast = $(ENGINE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ENGINE_VIEWS)/azc_engine_fast.lib

HANDOFF_FILES = vardar_azc.gds azc_engine.gds vardar_azc.lef \
                vardar_azc_slow_aged.lib vardar_azc_typ.lib vardar_azc_fast.lib \
                vardar_azc.v azc_engine.v vardar_azc_hier.v \
                $(foreach role,$(HANDOFF_ROLES),vardar_azc_$(role).spef azc_engine_$(role).spef) \
                vardar_azc_func.sdc vardar_azc_shift.sdc grade/grade.tcl grade/grade.mk

.PHONY: handoff handoff-table integration-tables

handoff: $(HANDOFF_DIR)/SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files and their checksums in $(HANDOFF_DIR)"

$(HANDOFF_DIR)/SHA256SUMS: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > SHA256SUMS

# LAYOUT, NETLISTS, PARASITICS AND GRADE
# The top's GDS holds the engine's layout, SRAMs and cells included. The hierarchical netlist is the
# top followed by the engine module that its four engine instances name. The parasitics are the
# sign-off command's extraction of each level at each of its corners.
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,vardar_azc.gds,$(TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,azc_engine.gds,$(ENGINE_BUILD)/final.gds))
$(eval $(call handoff_copy,vardar_azc.v,$(TOP_BUILD)/final.v))
$(eval $(call handoff_copy,azc_engine.v,$(ENGINE_BUILD)/final.v))
$(eval $(call handoff_copy,grade/grade.tcl,build/grade/grade.tcl))
build/grade/grade.mk: grade
$(eval $(call handoff_copy,grade/grade.mk,build/grade/grade.mk))
$(foreach role,$(HANDOFF_ROLES),\
    $(eval $(call handoff_copy,vardar_azc_$(role).spef,$(HANDOFF_TOP_SPEF)/$(HANDOFF_CORNER_$(role)).spef))\
    $(eval $(call handoff_copy,azc_engine_$(role).spef,$(HANDOFF_ENGINE_SPEF)/$(HANDOFF_CORNER_$(role)).spef)))

$(HANDOFF_DIR)/vardar_azc_hier.v: $(TOP_BUILD)/final.v $(ENGINE_BUILD)/final.v
	mkdir -p $(@D)
	cat $^ > $@

# ABSTRACT, TIMING VIEWS AND CONSTRAINTS
$(HANDOFF_DIR)/vardar_azc.lef: $(HANDOFF_SESSION_INPUTS)
	rm -f $@
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEW=lef $(HANDOFF_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/tcl/top_handoff.tcl) RUN_LOG_NAME_STEM=handoff_lef
	test -s $@

$(HANDOFF_DIR)/vardar_azc_slow_aged.lib $(HANDOFF_DIR)/vardar_azc_func.sdc $(HANDOFF_DIR)/vardar_azc_shift.sdc: \
    $(HANDOFF_TOP_SPEF)/$(HANDOFF_CORNER_slow).spef
$(HANDOFF_DIR)/vardar_azc_typ.lib: $(HANDOFF_TOP_SPEF)/$(HANDOFF_CORNER_typ).spef
$(HANDOFF_DIR)/vardar_azc_fast.lib: $(HANDOFF_TOP_SPEF)/$(HANDOFF_CORNER_fast).spef

# Each view as write_timing_model gives it, before its load tables are derated, stays in HANDOFF_WORK.
HANDOFF_WORK = build/handoff_work

# Each timing view in two sessions: the data inputs' slews under the SDC's driving cell, then the view
# without it (see flow/tcl/top_handoff.tcl).
$(HANDOFF_DIR)/vardar_azc_%.lib: $(HANDOFF_SESSION_INPUTS) $(ENGINE_VIEW_FILES) scripts/derate_view.py
	rm -f $@ $(HANDOFF_WORK)/vardar_azc_$*.slews.tcl
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEW=$* HANDOFF_PHASE=slews HANDOFF_SPEF_DIR=$(abspath $(HANDOFF_TOP_SPEF)) \
	    HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" $(HANDOFF_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/tcl/top_handoff.tcl) RUN_LOG_NAME_STEM=handoff_$*_slews
	test -s $(HANDOFF_WORK)/vardar_azc_$*.slews.tcl
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEW=$* HANDOFF_PHASE=view HANDOFF_SPEF_DIR=$(abspath $(HANDOFF_TOP_SPEF)) \
	    HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" $(HANDOFF_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/tcl/top_handoff.tcl) RUN_LOG_NAME_STEM=handoff_$*
	test -s $@

$(HANDOFF_DIR)/vardar_azc_%.sdc: $(HANDOFF_SESSION_INPUTS) $(ENGINE_VIEW_FILES)
	rm -f $@
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEW=$* HANDOFF_SPEF_DIR=$(abspath $(HANDOFF_TOP_SPEF)) \
	    HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_slow_aged)" $(HANDOFF_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/tcl/top_handoff.tcl) RUN_LOG_NAME_STEM=handoff_$*
	test -s $@

# INTEGRATION TABLES
# The pin table of the integration notes is generated from the abstract, and the file table with its
# checksum column left to the release run. handoff-table prints the file table with this build's
# checksums, to be written into doc/integration_files.rst from the release run.
integration-tables: $(HANDOFF_DIR)/vardar_azc.lef $(HANDOFF_DIR)/SHA256SUMS
	python3 scripts/integration_tables.py pins --lef $(HANDOFF_DIR)/vardar_azc.lef > doc/integration_pins.rst
	python3 scripts/integration_tables.py files --sums $(HANDOFF_DIR)/SHA256SUMS --blank > doc/integration_files.rst

handoff-table: $(HANDOFF_DIR)/SHA256SUMS
	@python3 scripts/integration_tables.py files --sums $<
