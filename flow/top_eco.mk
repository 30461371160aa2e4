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

# LAST FIX
# Sign-off's extraction of the ECO's database, and a patch of the nets still near their slew limit
# on it, which routes again only the nets whose cells it changes.
TOP_ECO_SIGNOFF = build/signoff_back/vardar_azc_eco
TOP_LAST_FIX_PARASITICS ?= $(TOP_ECO_SIGNOFF)/parasitics
TOP_LAST_FIX_SPEFS = $(TOP_LAST_FIX_PARASITICS)/slow_1p08V_125C.spef $(TOP_LAST_FIX_PARASITICS)/fast_1p32V_m40C.spef

.PHONY: top-last-fix top-eco-parasitics

top-eco-parasitics: $(TOP_LAST_FIX_SPEFS)

$(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef &: \
$(TOP_BUILD)/eco.odb
	signoff run signoff/vardar_azc.toml -D stage=eco --only parasitics -j $(SIGNOFF_JOBS) --out $(TOP_ECO_SIGNOFF)
	test -s $(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

top-last-fix: $(TOP_BUILD)/last_fix.odb

$(TOP_BUILD)/stamps/last_fix.inputs: $(TOP_BUILD)/eco.odb flow/tcl/top_last_fix.tcl flow/tcl/top_eco_procs.tcl $(TOP_STAGE_COMMON) \
                                     $(TOP_LAST_FIX_SPEFS)

$(TOP_BUILD)/last_fix.odb: $(TOP_BUILD)/stamps/last_fix.inputs
	rm -f $@
	TOP_LAST_FIX_PARASITICS=$(abspath $(TOP_LAST_FIX_PARASITICS)) $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/top_last_fix.tcl) \
	    RUN_LOG_NAME_STEM=top_last_fix
	test -s $@
