# TOP ECO
# A patch of the routed top, timed on sign-off's extraction of that database: the scan inputs'
# padding, the port registers' clock, and repair of slew, setup and hold.
TOP_ROUTE_SIGNOFF = build/signoff_back/vardar_azc_route
TOP_ECO_PARASITICS ?= $(TOP_ROUTE_SIGNOFF)/parasitics
TOP_ECO_SPEFS = $(TOP_ECO_PARASITICS)/slow_1p08V_125C.spef $(TOP_ECO_PARASITICS)/fast_1p32V_m40C.spef

.PHONY: top-eco top-route-parasitics

# Sign-off's own extraction of the routed database, one SPEF a corner
top-route-parasitics: $(TOP_ECO_SPEFS)

$(TOP_ROUTE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_ROUTE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef &: \
$(TOP_BUILD)/route.odb
	signoff run signoff/vardar_azc.toml -D stage=route --only parasitics -j $(SIGNOFF_JOBS) --out $(TOP_ROUTE_SIGNOFF)
	test -s $(TOP_ROUTE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ROUTE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

top-eco: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/stamps/eco.inputs: $(TOP_BUILD)/route.odb flow/tcl/top_eco.tcl flow/tcl/top_eco_procs.tcl flow/tcl/top_long_wires.tcl $(TOP_STAGE_COMMON) \
                                $(TOP_ECO_SPEFS)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/stamps/eco.inputs
	rm -f $@
	TOP_ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)) $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/top_eco.tcl) \
	    RUN_LOG_NAME_STEM=top_eco
	test -s $@
