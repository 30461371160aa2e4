include $(sort $(wildcard flow/*.mk))
include tb/bench.mk
include tests/checks.mk
include tests/flat/flat.mk

SIGNOFF_JOBS ?= 4
# A whole run writes its figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record

.PHONY: ci ci-checks ci-function ci-engine ci-top signoff signoff-engine signoff-top rom-check

# CI
# The README's test command. Function checks on the RTL, the engine through placement with its early
# sign-off and floorplan check, and the top's constraints on its synthesized netlist.
ci: rom-check model-check ci-checks ci-function ci-engine ci-top

ci-checks: check-latency check-latency-bad check-xcheck check-xcheck-bad check-scan-bad check-flat-timing-bad \
           check-channel-bad check-antenna-strict-bad check-clock-slew-bad

ci-function: grade
	signoff run signoff/vardar_azc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function

ci-engine: engine-place
	signoff run signoff/azc_engine.toml --early $(ENGINE_BUILD)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_engine_early
	$(MAKE) --no-print-directory engine-check check-floorplan-case

# CI builds the engine only through placement, so the top reads views of the placed engine there.
ci-top:
	$(MAKE) --no-print-directory top-synth ENGINE_VIEW_STAGE=place
	signoff run signoff/vardar_azc.toml --early $(TOP_BUILD)/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early

# SINE TABLE
# The committed table must be what its generator writes.
rom-check:
	mkdir -p build/rom
	python3 scripts/gen_sine_rom.py --output build/rom/azc_sine_rom.sv
	cmp build/rom/azc_sine_rom.sv rtl/azc_sine_rom.sv

# SIGN-OFF
# Every level from the committed files to GDS, then the command on each level, then the project's
# own checks. Each verdict is kept in build/signoff: NAME.status for a level's sign-off run and
# checks.status for the own checks, which a nested make -k runs to the end. So no failing verdict
# stops the rest; make signoff prints the three and fails at the end if any failed. Under make -j2
# the engine's sign-off runs beside the top's flow, which needs only the engine's final database;
# .WAIT keeps every own check behind both sign-off runs, so that the flat timing check reads both
# levels' extraction of this run.
SIGNOFF_ENGINE_CHECKS = engine-trunk check-scan check-antenna-strict-engine check-clock-slew-engine
SIGNOFF_TOP_CHECKS = check-latency check-xcheck check-scan-top check-flat-timing top-trunk top-channel \
                     top-channel-evidence check-antenna-strict-top check-clock-slew-top

.PHONY: signoff-engine-command signoff-top-command

signoff: signoff-engine-command signoff-top-command .WAIT
	$(MAKE) --no-print-directory -k $(SIGNOFF_ENGINE_CHECKS) $(SIGNOFF_TOP_CHECKS); echo $$? > build/signoff/checks.status
	@for level in azc_engine vardar_azc; do echo "signoff $$level: exit status $$(cat build/signoff/$$level.status)"; done
	@echo "own checks: exit status $$(cat build/signoff/checks.status)"
	@test "$$(cat build/signoff/azc_engine.status build/signoff/vardar_azc.status build/signoff/checks.status)" = \
	    "$$(printf '0\n0\n0')"

signoff-engine: signoff-engine-command .WAIT $(SIGNOFF_ENGINE_CHECKS)

signoff-engine-command: engine-back
	mkdir -p build/signoff
	signoff run signoff/azc_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); echo $$? > build/signoff/azc_engine.status

signoff-top: signoff-top-command .WAIT $(SIGNOFF_TOP_CHECKS)

signoff-top-command: top-back engine-back
	mkdir -p build/signoff
	signoff run signoff/vardar_azc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); echo $$? > build/signoff/vardar_azc.status

check-scan-top: top-final engine-final
