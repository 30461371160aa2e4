# PROJECT CHECKS
# Each *-bad target runs a check on a bad input from tests/faults or
# tests/cases and passes only when the check fails there for the expected
# reason.

CHECKS_BUILD := build/checks
CHECKS_BAD := $(CHECKS_BUILD)/bad

CHECKS_SCAN_ENGINE ?= build/azc_engine/scan.odb
CHECKS_SCAN_ENGINE_CHAINS ?= build/azc_engine/scan_chains.txt
CHECKS_SCAN_TOP ?= build/vardar_azc/final.v
CHECKS_SCAN_TOP_CHAINS ?= build/vardar_azc/scan_chains.txt
CHECKS_SCAN_TOP_BASE ?= 8
# Netlist of the engine that the top's engine instances hold
CHECKS_SCAN_TOP_ENGINE ?= build/azc_engine/final.v

.PHONY: checks check-latency check-latency-bad check-xcheck check-xcheck-bad check-scan check-scan-bad \
        check-scan-top check-channel-bad check-antenna-strict check-antenna-strict-engine \
        check-antenna-strict-top check-antenna-strict-bad

checks: check-latency check-latency-bad check-xcheck check-xcheck-bad check-scan check-scan-bad check-channel-bad

# A copy of rtl/ with a patch of tests/faults applied
define checks_fault_tree
rm -rf $(CHECKS_BAD)/$(1)
mkdir -p $(CHECKS_BAD)/$(1)
cp -r rtl $(CHECKS_BAD)/$(1)/
patch -s -p1 -d $(CHECKS_BAD)/$(1) < tests/faults/$(1).patch
endef

# Passes when the command $(2) fails with the text $(3) in its output.
define checks_must_fail
@mkdir -p $(CHECKS_BAD)
@if $(2) > $(CHECKS_BAD)/$(1).log 2>&1; then \
  echo "FAIL $(1): the check passed on its bad input ($$(tail -1 $(CHECKS_BAD)/$(1).log))"; exit 1; \
elif grep -q '$(strip $(3))' $(CHECKS_BAD)/$(1).log; then \
  echo "PASS $(1): the check fails on its bad input, as it must ($$(tail -1 $(CHECKS_BAD)/$(1).log))"; \
else \
  tail -5 $(CHECKS_BAD)/$(1).log; echo "FAIL $(1): the check failed without '$(strip $(3))'"; exit 1; \
fi
endef

# LATENCY
CHECKS_LATENCY_BAD = python3 tests/latency/check_latency.py --rtl-root $(CHECKS_BAD)/latency_late_valid \
                     --build $(CHECKS_BAD)/latency_late_valid/latency

check-latency:
	python3 tests/latency/check_latency.py

check-latency-bad:
	$(call checks_fault_tree,latency_late_valid)
	$(call checks_must_fail,latency_late_valid,$(CHECKS_LATENCY_BAD),: 11 cycles from its last tap)

# FOUR-STATE OUTPUTS
CHECKS_XCHECK_BAD = python3 tests/xcheck/check_xcheck.py --rtl-root $(CHECKS_BAD)/xcheck_payload_no_reset \
                    --build $(CHECKS_BAD)/xcheck_payload_no_reset/xcheck

check-xcheck:
	python3 tests/xcheck/check_xcheck.py

check-xcheck-bad:
	$(call checks_fault_tree,xcheck_payload_no_reset)
	$(call checks_must_fail,xcheck_payload_no_reset,$(CHECKS_XCHECK_BAD),XCHECK FAIL a control output is unknown)

# SCAN SHIFT
CHECKS_SCAN_BAD = python3 tests/scan/check_scan.py --design tests/cases/scan_open.v --top scan_open \
                  --chains tests/cases/scan_open_chains.txt --build $(CHECKS_BAD)/scan_open

check-scan:
	python3 tests/scan/check_scan.py --design $(CHECKS_SCAN_ENGINE) --top azc_engine \
	  --chains $(CHECKS_SCAN_ENGINE_CHAINS) --build $(CHECKS_BUILD)/scan_engine

# Chains 0 to 7 run through the engine instances, 8 to 10 through the top's flops.
check-scan-top:
	python3 tests/scan/check_scan.py --design $(CHECKS_SCAN_TOP) --design $(CHECKS_SCAN_TOP_ENGINE) \
	  --top vardar_azc $(foreach base,0 2 4 6,--chains $(CHECKS_SCAN_ENGINE_CHAINS)@$(base)) \
	  --chains $(CHECKS_SCAN_TOP_CHAINS)@$(CHECKS_SCAN_TOP_BASE) --build $(CHECKS_BUILD)/scan_top

check-scan-bad:
	$(call checks_must_fail,scan_open,$(CHECKS_SCAN_BAD),SCAN FAIL not stitched yet: chains \[1\])

# ROW CHANNEL EVIDENCE
# The bad top holds one fault of each criterion, and the verdict must name them all. A missing
# router report must fail as well.
CHECKS_CHANNEL = python3 scripts/channel_evidence.py tests/cases/channel_bad.def
CHECKS_CHANNEL_INPUTS = tests/cases/channel_bad_trunk_nets.txt --lef $(ENGINE_PLATFORM)/lef/sg13g2_stdcell.lef \
                        --lef tests/cases/channel_bad_engine.lef --route-log tests/cases/channel_bad_route.log
CHECKS_CHANNEL_FAULTS = channel evidence: FAIL on router violations in the band; trunk nets on clock_trunk; \
                        trunk wire on Metal4 and Metal5; trunk wire at the rule width; detours on pixel nets; \
                        detours on line nets

check-channel-bad:
	$(call checks_must_fail,channel_bad,$(CHECKS_CHANNEL) tests/cases/channel_bad_drc.rpt $(CHECKS_CHANNEL_INPUTS),\
	  $(CHECKS_CHANNEL_FAULTS))
	$(call checks_must_fail,channel_no_drc,$(CHECKS_CHANNEL) $(CHECKS_BAD)/channel_no_drc.rpt $(CHECKS_CHANNEL_INPUTS),\
	  no file $(CHECKS_BAD)/channel_no_drc.rpt)

# HAND-OFF VIEWS
# The bad abstracts are the hand-off's own, one with a pin moved to Metal3 and one with the notch
# covered on Metal1. The bad timing view is the hand-off's slow aged view with the setup arc of
# line_data[0] 0.077 ns longer, the delay of the SDC's driving cell that release 1.1's views counted
# into that arc.
PYTHON_EXE ?= python3
CHECKS_HANDOFF = $(PYTHON_EXE) tests/handoff/check_handoff.py --threads $(TOP_THREADS)
CHECKS_HANDOFF_BAD = $(CHECKS_BAD)/handoff

.PHONY: check-handoff check-handoff-bad

check-handoff: handoff
	$(CHECKS_HANDOFF) --out $(CHECKS_BUILD)/handoff

check-handoff-bad: build/handoff/vardar_azc.lef build/handoff/SHA256SUMS
	@mkdir -p $(CHECKS_HANDOFF_BAD)/views
	for file in $$(awk '{print $$2}' build/handoff/SHA256SUMS); do \
	  mkdir -p $(CHECKS_HANDOFF_BAD)/views/$$(dirname $$file); ln -sf $(abspath build/handoff)/$$file $(CHECKS_HANDOFF_BAD)/views/$$file; done
	rm -f $(CHECKS_HANDOFF_BAD)/views/vardar_azc_slow_aged.lib
	awk '/pin\("line_data\[0\]"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 } \
	  arc && /values\("/ { match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2) + 0.077; \
	    sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value) "\""); if (++shifted == 2) { arc = 0; pin = 0 } } { print }' \
	  build/handoff/vardar_azc_slow_aged.lib > $(CHECKS_HANDOFF_BAD)/views/vardar_azc_slow_aged.lib
	! cmp -s build/handoff/vardar_azc_slow_aged.lib $(CHECKS_HANDOFF_BAD)/views/vardar_azc_slow_aged.lib
	sed '/^  PIN line_valid$$/,/^  END line_valid$$/s/LAYER Metal2 ;/LAYER Metal3 ;/' $< > $(CHECKS_HANDOFF_BAD)/pin_layer.lef
	sed '/^    LAYER Metal1 ;$$/,/^    LAYER/s/RECT  0.000 1477.980 3036.960 2464.560 ;/RECT  0.000 1477.980 4555.680 2464.560 ;/' \
	  $< > $(CHECKS_HANDOFF_BAD)/notch.lef
	$(call checks_must_fail,handoff_pin_layer,$(CHECKS_HANDOFF) --only lef --lef $(CHECKS_HANDOFF_BAD)/pin_layer.lef \
	  --out $(CHECKS_HANDOFF_BAD)/pin_layer,FAIL pin line_valid layer: Metal3 in the LEF)
	$(call checks_must_fail,handoff_notch,$(CHECKS_HANDOFF) --only lef --lef $(CHECKS_HANDOFF_BAD)/notch.lef \
	  --out $(CHECKS_HANDOFF_BAD)/notch,FAIL lef obstruction on Metal1: .* 1 rectangles reach into the notch)
	$(call checks_must_fail,handoff_arc,$(CHECKS_HANDOFF) --only timing --handoff $(CHECKS_HANDOFF_BAD)/views \
	  --out $(CHECKS_HANDOFF_BAD)/arc,FAIL slow_aged setup arc line_data\[0\] on clk)

# STRICT ANTENNA RULE
# The kit's antenna deck takes a net as protected once any diffusion joins it, even one that only a
# higher metal reaches, so it passes a long wire into a macro input or an engine input whose
# driver the wire joins only on a higher metal. This copy of the deck counts a diffusion, a
# driver's or a diode's, only from the metal that joins it, and reads the metal and gates inside
# the macros as well. It is made from the kit's deck at run time and runs on each level's GDS, on
# the top's in about 30 minutes. The deck reads a relative report path from the GDS's folder.
CHECKS_ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
CHECKS_ANTENNA_THREADS ?= 4
CHECKS_ANTENNA_ENGINE_GDS ?= build/azc_engine/final.gds
CHECKS_ANTENNA_TOP_GDS ?= build/vardar_azc/final.gds

check-antenna-strict: check-antenna-strict-engine check-antenna-strict-top

$(CHECKS_BUILD)/antenna_strict.drc: $(CHECKS_ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(CHECKS_ANTENNA_DECKS)'|" $< > $@.new
	mv $@.new $@

# $(1) level, $(2) its GDS
define checks_antenna_strict
rm -f $(CHECKS_BUILD)/antenna_strict_$(1).lyrdb
klayout -b -r $(CHECKS_BUILD)/antenna_strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) \
    -rd threads=$(CHECKS_ANTENNA_THREADS) -rd report=$(abspath $(CHECKS_BUILD)/antenna_strict_$(1).lyrdb) \
    > $(CHECKS_BUILD)/antenna_strict_$(1).log 2>&1
python3 tests/antenna/antenna_report.py $(CHECKS_BUILD)/antenna_strict_$(1).lyrdb
endef

check-antenna-strict-engine: $(CHECKS_ANTENNA_ENGINE_GDS) $(CHECKS_BUILD)/antenna_strict.drc
	$(call checks_antenna_strict,azc_engine,$(CHECKS_ANTENNA_ENGINE_GDS))

check-antenna-strict-top: $(CHECKS_ANTENNA_TOP_GDS) $(CHECKS_BUILD)/antenna_strict.drc
	$(call checks_antenna_strict,vardar_azc,$(CHECKS_ANTENNA_TOP_GDS))

check-antenna-strict-bad:
	$(call checks_must_fail,antenna_strict,python3 tests/antenna/antenna_report.py tests/cases/antenna_bad.lyrdb,1 gate shapes over)

# CLOCK SLEW
# Every pin that a clock reaches, held to the SDC's limit on clock paths in each mode at each corner,
# on the level's final netlist and sign-off's extraction. Sign-off's electrical check does not show
# a clock pin between that limit and Liberty's.
CHECKS_CLOCK_SLEW = python3 tests/clock_slew/check_clock_slew.py --jobs $(CHECKS_CLOCK_SLEW_JOBS)
CHECKS_CLOCK_SLEW_JOBS ?= 3
CHECKS_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECKS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECKS_SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# The SRAMs have no fast view at -40 C, so the fast corner takes their -55 C view, as the flow does.
CHECKS_ENGINE_LIBERTY = \
  --liberty-slow $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(CHECKS_SRAMS),$(CHECKS_SRAM_LIB)/$(m)_slow_1p08V_125C.lib) \
  --liberty-typical $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(CHECKS_SRAMS),$(CHECKS_SRAM_LIB)/$(m)_typ_1p20V_25C.lib) \
  --liberty-fast $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(CHECKS_SRAMS),$(CHECKS_SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)
# The top times each engine by its views, as the top's sign-off does.
CHECKS_TOP_LIBERTY = \
  --liberty-slow $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib build/azc_engine/views/azc_engine_slow.lib \
  --liberty-typical $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib build/azc_engine/views/azc_engine_typ.lib \
  --liberty-fast $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib build/azc_engine/views/azc_engine_fast.lib

.PHONY: check-clock-slew check-clock-slew-engine check-clock-slew-top check-clock-slew-good check-clock-slew-bad

check-clock-slew: check-clock-slew-engine check-clock-slew-top

check-clock-slew-engine: grade
	$(CHECKS_CLOCK_SLEW) --level azc_engine --top azc_engine --netlist build/azc_engine/final.v \
	  --spef 'build/signoff/azc_engine/parasitics/{corner}.spef' --sdc constraints/azc_engine.sdc \
	  $(CHECKS_ENGINE_LIBERTY) --out $(CHECKS_BUILD)/clock_slew/azc_engine

check-clock-slew-top: grade
	$(CHECKS_CLOCK_SLEW) --level vardar_azc --top vardar_azc --netlist build/vardar_azc/final.v \
	  --spef 'build/signoff/vardar_azc/parasitics/{corner}.spef' --sdc constraints/vardar_azc.sdc \
	  $(CHECKS_TOP_LIBERTY) --out $(CHECKS_BUILD)/clock_slew/vardar_azc

# SMALL CASE
# The flat timing case's engine alone, on its one SPEF for every corner. The bad inputs give its
# clock net 10 kOhm and 100 fF, leave that net out of the SPEF, or name a SPEF that is not there.
CHECKS_CLOCK_SLEW_CASE = $(CHECKS_CLOCK_SLEW) --level clock_slew_case --top flat_case_engine \
  --netlist tests/cases/flat_case_engine.v --sdc tests/cases/clock_slew_case.sdc \
  --liberty-slow $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  --liberty-typical $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty-fast $(CHECKS_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
CHECKS_CLOCK_SLEW_BAD = $(CHECKS_BAD)/clock_slew_case

check-clock-slew-good: grade
	$(CHECKS_CLOCK_SLEW_CASE) --spef tests/cases/flat_case_engine.spef --out $(CHECKS_BUILD)/clock_slew/case

check-clock-slew-bad: check-clock-slew-good
	@mkdir -p $(CHECKS_CLOCK_SLEW_BAD)
	sed 's/^1 clock_buffer:X clk_local:1 10.0$$/1 clock_buffer:X clk_local:1 10000.0/; s/^1 clk_local:1 1.0$$/1 clk_local:1 100.0/' \
	  tests/cases/flat_case_engine.spef > $(CHECKS_CLOCK_SLEW_BAD)/slow_clock.spef
	sed '/^\*D_NET clk_local /,/^\*END/d' tests/cases/flat_case_engine.spef > $(CHECKS_CLOCK_SLEW_BAD)/unannotated.spef
	$(call checks_must_fail,clock_slew_slow_clock,$(CHECKS_CLOCK_SLEW_CASE) --spef $(CHECKS_CLOCK_SLEW_BAD)/slow_clock.spef \
	  --out $(CHECKS_CLOCK_SLEW_BAD)/slow_clock,CLOCK SLEW FAIL clock_slew_case func slow_1p08V_125C: 3 of 6 clock pins over)
	$(call checks_must_fail,clock_slew_unannotated,$(CHECKS_CLOCK_SLEW_CASE) --spef $(CHECKS_CLOCK_SLEW_BAD)/unannotated.spef \
	  --out $(CHECKS_CLOCK_SLEW_BAD)/unannotated,CLOCK SLEW FAIL clock_slew_case func slow_1p08V_125C: 1 clock drivers without extracted wires)
	$(call checks_must_fail,clock_slew_missing_spef,$(CHECKS_CLOCK_SLEW_CASE) --spef $(CHECKS_CLOCK_SLEW_BAD)/none.spef \
	  --out $(CHECKS_CLOCK_SLEW_BAD)/missing_spef,CLOCK SLEW FAIL clock_slew_case: missing $(CHECKS_CLOCK_SLEW_BAD)/none.spef)
