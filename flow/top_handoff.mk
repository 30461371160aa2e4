# HAND-OFF VIEWS
# Everything that chip integration takes, from the signed-off layout and sign-off's own extraction
# of each level. Each timing view is its own openroad session with one corner loaded.
HANDOFF_DIR = build/handoff
HANDOFF_TOP_SPEF = build/signoff/vardar_azc/parasitics
HANDOFF_ENGINE_SPEF = build/signoff/azc_engine/parasitics
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_THREADS)
HANDOFF_FILES = $(HANDOFF_DIR)/vardar_azc.gds $(HANDOFF_DIR)/vardar_azc.lef $(HANDOFF_DIR)/vardar_azc.v \
                $(HANDOFF_DIR)/vardar_azc_slow_aged.lib $(HANDOFF_DIR)/vardar_azc_fast.lib \
                $(HANDOFF_DIR)/azc_engine_slow.spef $(HANDOFF_DIR)/azc_engine_fast.spef

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) vardar_azc_slow.spef vardar_azc_fast.spef \
	    vardar_azc_func.sdc vardar_azc_shift.sdc > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) views and their checksums in $(HANDOFF_DIR)"

$(HANDOFF_DIR)/vardar_azc.gds: $(TOP_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# The netlist holds the top and the engine module that its four engine instances name.
$(HANDOFF_DIR)/vardar_azc.v: $(TOP_BUILD)/final.v $(ENGINE_BUILD)/final.v
	mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_DIR)/azc_engine_slow.spef: $(HANDOFF_ENGINE_SPEF)/slow_1p08V_125C.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/azc_engine_fast.spef: $(HANDOFF_ENGINE_SPEF)/fast_1p32V_m40C.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vardar_azc.lef: $(TOP_BUILD)/final.odb
	rm -f $@
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEW=lef $(HANDOFF_ORFS) run \
	    RUN_SCRIPT=$(abspath flow/tcl/top_handoff.tcl) RUN_LOG_NAME_STEM=handoff_lef
	test -s $@

$(HANDOFF_DIR)/vardar_azc_%.lib: $(TOP_BUILD)/final.odb $(HANDOFF_TOP_SPEF)/slow_1p08V_125C.spef \
                                 $(HANDOFF_TOP_SPEF)/fast_1p32V_m40C.spef constraints/vardar_azc.sdc
	rm -f $@
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEW=$* HANDOFF_SPEF_DIR=$(abspath $(HANDOFF_TOP_SPEF)) \
	    $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/top_handoff.tcl) RUN_LOG_NAME_STEM=handoff_$*
	test -s $@
