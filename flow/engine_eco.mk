# ECO
# A patch of the routed database, timed on sign-off's extraction of that database. It rebuilds the
# reset tree, repairs slew, capacitance and hold, and keeps a site gap at the table's corner.
ENGINE_ROUTE_SIGNOFF = build/signoff_back/azc_engine_route
ENGINE_ECO_PARASITICS ?= $(ENGINE_ROUTE_SIGNOFF)/parasitics
ENGINE_ECO_SPEFS = $(ENGINE_ECO_PARASITICS)/slow_1p08V_125C.spef $(ENGINE_ECO_PARASITICS)/fast_1p32V_m40C.spef
ENGINE_ECO_INPUTS = $(ENGINE_BUILD)/route.odb flow/tcl/engine_eco.tcl $(ENGINE_BACK_COMMON) \
                    $(ENGINE_ECO_SPEFS)

.PHONY: engine-eco engine-route-parasitics

# Sign-off's own extraction of the routed database, one SPEF a corner
engine-route-parasitics: $(ENGINE_ECO_SPEFS)

$(ENGINE_ROUTE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(ENGINE_ROUTE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef &: \
$(ENGINE_BUILD)/route.odb
	signoff run signoff/azc_engine.toml -D stage=route --only parasitics -j $(SIGNOFF_JOBS) --out $(ENGINE_ROUTE_SIGNOFF)
	test -s $(ENGINE_ROUTE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -s $(ENGINE_ROUTE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef


engine-eco: $(ENGINE_BUILD)/eco.odb

$(ENGINE_BUILD)/stamps/eco.inputs: $(ENGINE_BUILD)/route.odb $(ENGINE_ECO_SPEFS)

$(ENGINE_BUILD)/eco.odb: $(ENGINE_BUILD)/stamps/eco.inputs
	rm -f $@
	ENGINE_ECO_PARASITICS=$(abspath $(ENGINE_ECO_PARASITICS)) QT_QPA_PLATFORM=offscreen \
	    $(ENGINE_BACK_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/engine_eco.tcl) RUN_LOG_NAME_STEM=engine_eco
	test -s $@
