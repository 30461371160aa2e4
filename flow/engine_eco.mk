# ECO
# A patch of the routed database, timed on the last sign-off run's extraction. It rebuilds the
# reset tree, repairs slew, capacitance and hold, and keeps a site gap at the table's corner.
ENGINE_ECO_PARASITICS ?= build/signoff_back/azc_engine_route3/parasitics
ENGINE_ECO_INPUTS = $(ENGINE_BUILD)/route.odb flow/tcl/engine_eco.tcl $(ENGINE_BACK_COMMON) \
                    $(ENGINE_ECO_PARASITICS)/slow_1p08V_125C.spef $(ENGINE_ECO_PARASITICS)/fast_1p32V_m40C.spef

.PHONY: engine-eco
engine-eco: $(ENGINE_BUILD)/eco.odb

$(ENGINE_BUILD)/stamps/eco.inputs: $(ENGINE_BUILD)/route.odb

$(ENGINE_BUILD)/eco.odb: $(ENGINE_BUILD)/stamps/eco.inputs
	rm -f $@
	ENGINE_ECO_PARASITICS=$(abspath $(ENGINE_ECO_PARASITICS)) QT_QPA_PLATFORM=offscreen \
	    $(ENGINE_BACK_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/engine_eco.tcl) RUN_LOG_NAME_STEM=engine_eco
	test -s $@
