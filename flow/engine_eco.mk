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

# Each round reads the database and extraction of the one before. The ECO ends after the first
# round that leaves nothing to repair. Otherwise it keeps the round with the best setup slack,
# whose misses sign-off then reports.
ENGINE_ECO_ROUNDS = 3

$(ENGINE_BUILD)/eco.odb: $(ENGINE_BUILD)/stamps/eco.inputs
	rm -rf $@ $(ENGINE_BUILD)/eco_rounds $(ENGINE_BUILD)/reports/eco_round*
	input=$(abspath $(ENGINE_BUILD)/route.odb); parasitics=$(abspath $(ENGINE_ECO_PARASITICS)); \
	for round in $$(seq $(ENGINE_ECO_ROUNDS)); do \
	    ENGINE_ECO_ROUND=$$round ENGINE_ECO_INPUT=$$input ENGINE_ECO_PARASITICS=$$parasitics QT_QPA_PLATFORM=offscreen \
	        $(ENGINE_BACK_ORFS) run RUN_SCRIPT=$(abspath flow/tcl/engine_eco.tcl) RUN_LOG_NAME_STEM=engine_eco_round$$round \
	        || exit 1; \
	    last=$(ENGINE_BUILD)/eco_rounds/$$round; \
	    test -s $$last/eco.odb || exit 1; \
	    echo "eco round $$round: $$(cat $$last/verdict)"; \
	    if [ "$$(cat $$last/verdict)" = clean ]; then break; fi; \
	    input=$(abspath $$last/eco.odb); parasitics=$(abspath $$last); \
	done; \
	if [ "$$(cat $$last/verdict)" != clean ]; then \
	    best=$$(for summary in $(ENGINE_BUILD)/reports/eco_round*_summary.txt; do \
	        case $$summary in *_start_summary.txt) continue;; esac; \
	        echo "$$(awk '$$1 == "setup_wns_slow_ns" {print $$2}' $$summary) $$(basename $$summary _summary.txt)"; \
	    done | sort -g | tail -1 | sed 's/.*eco_round//'); \
	    echo "eco: no round is clean, round $$best has the best setup slack"; \
	    last=$(ENGINE_BUILD)/eco_rounds/$$best; \
	fi; \
	for kind in def v spef; do cp $$last/eco.$$kind $(ENGINE_BUILD)/eco.$$kind; done; \
	cp $$last/eco.odb $@
