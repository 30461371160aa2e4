# FLAT TIMING
# The top's final netlist with every engine copy bound to the engine's, each level on its own
# sign-off extraction.

FLAT_TOP_NETLIST ?= build/vardar_azc/final.v
FLAT_ENGINE_NETLIST ?= build/azc_engine/final.v
FLAT_TOP_SPEF_DIR ?= build/signoff/vardar_azc/parasitics
FLAT_ENGINE_SPEF_DIR ?= build/signoff/azc_engine/parasitics
FLAT_INSTANCES ?= u_engine0 u_engine1 u_engine2 u_engine3
FLAT_JOBS ?= 2

# The SRAMs have no fast view at -40 C, so the fast corner takes their -55 C view, as the engine's flow does.
FLAT_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_SLOW_LIBERTY ?= $(FLAT_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach macro,$(FLAT_SRAMS),$(FLAT_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)
FLAT_FAST_LIBERTY ?= $(FLAT_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(foreach macro,$(FLAT_SRAMS),$(FLAT_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)

FLAT_TIMING = python3 tests/flat/flat_timing.py --jobs $(FLAT_JOBS)

# Engine pins as the engine's sign-off modes hold them (X: free), and the scan inputs, whose paths in
# func end on SCD pins that the held scan_en deselects.
FLAT_HELD ?= func:scan_en=0 func:test_mode=0 shift:scan_en=X shift:test_mode=1
FLAT_FALSE_FROM ?= func:scan_in*

.PHONY: check-flat-timing check-flat-timing-good check-flat-timing-bad

check-flat-timing: grade
	$(FLAT_TIMING) --top vardar_azc --top-netlist $(FLAT_TOP_NETLIST) \
	  --engine azc_engine --engine-netlist $(FLAT_ENGINE_NETLIST) --instances $(FLAT_INSTANCES) \
	  --top-spef '$(FLAT_TOP_SPEF_DIR)/{corner}.spef' --engine-spef '$(FLAT_ENGINE_SPEF_DIR)/{corner}.spef' \
	  --sdc constraints/vardar_azc.sdc --liberty-slow $(FLAT_SLOW_LIBERTY) --liberty-fast $(FLAT_FAST_LIBERTY) \
	  --held $(FLAT_HELD) --false-from '$(FLAT_FALSE_FROM)' --out $(CHECKS_BUILD)/flat

# SMALL CASE
# Two copies of a small engine in a small top, standard cells only, with one SPEF for both corners.
FLAT_CASE = $(FLAT_TIMING) --top flat_case_top --top-netlist tests/cases/flat_case_top.v \
            --engine flat_case_engine --instances u_engine0 u_engine1 --sdc tests/cases/flat_case.sdc \
            --held func:scan_en=0 shift:scan_en=X --false-from 'func:scan_in' \
            --liberty-slow $(FLAT_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
            --liberty-fast $(FLAT_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
FLAT_CASE_GOOD = --engine-netlist tests/cases/flat_case_engine.v --engine-spef tests/cases/flat_case_engine.spef \
                 --top-spef tests/cases/flat_case_top.spef
FLAT_CASE_BAD = $(CHECKS_BAD)/flat_case

check-flat-timing-good: grade
	$(FLAT_CASE) $(FLAT_CASE_GOOD) --out $(CHECKS_BUILD)/flat_case

# Each bad run differs from the good case in one input. The variants of the engine's SPEF are made
# from the good one here: the output net given 40 kOhm and 300 fF, a register under an old name, one
# inner net left out and the net of the d_in port left out. The variants of the SDC leave scan_en free
# in func, or count the port budgets from a register inside u_engine0.
check-flat-timing-bad: check-flat-timing-good
	@mkdir -p $(FLAT_CASE_BAD)
	sed '/set_case_analysis 0 \[get_ports scan_en\]/d' tests/cases/flat_case.sdc > $(FLAT_CASE_BAD)/scan_en_free.sdc
	sed 's/^set core \[at_mean_arrival clk\]$$/set core {-clock clk -reference_pin u_engine0\/in_reg\/CLK}/' \
	  tests/cases/flat_case.sdc > $(FLAT_CASE_BAD)/engine_reference.sdc
	sed 's/^1 out_reg:Q q_out 10.0$$/1 out_reg:Q q_out 40000.0/; s/^2 q_out 0.5$$/2 q_out 300.0/' \
	  tests/cases/flat_case_engine.spef > $(FLAT_CASE_BAD)/slow_port.spef
	sed 's/in_reg:/input_reg:/g' tests/cases/flat_case_engine.spef > $(FLAT_CASE_BAD)/renamed.spef
	sed '/^\*D_NET in_n /,/^\*END/d' tests/cases/flat_case_engine.spef > $(FLAT_CASE_BAD)/unannotated.spef
	sed '/^\*D_NET d_in /,/^\*END/d' tests/cases/flat_case_engine.spef > $(FLAT_CASE_BAD)/open_port.spef
	$(call checks_must_fail,flat_case_slow_net,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --top-spef tests/cases/flat_case_top_slow_net.spef --out $(FLAT_CASE_BAD)/slow_net,FLAT FAIL func slow: setup into the engines)
	$(call checks_must_fail,flat_case_slow_port,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --engine-spef $(FLAT_CASE_BAD)/slow_port.spef --out $(FLAT_CASE_BAD)/slow_port,FLAT FAIL func slow: setup out of the engines)
	$(call checks_must_fail,flat_case_renamed,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --engine-spef $(FLAT_CASE_BAD)/renamed.spef --out $(FLAT_CASE_BAD)/renamed,FLAT FAIL func slow: sta reported .* instance input_reg:CLK not found)
	$(call checks_must_fail,flat_case_unannotated,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --engine-spef $(FLAT_CASE_BAD)/unannotated.spef --out $(FLAT_CASE_BAD)/unannotated,FLAT FAIL func slow: 2 unannotated drivers)
	$(call checks_must_fail,flat_case_open_port,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --engine-spef $(FLAT_CASE_BAD)/open_port.spef --out $(FLAT_CASE_BAD)/open_port,FLAT FAIL func slow: 1 partially annotated driver)
	$(call checks_must_fail,flat_case_stub,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --engine-netlist tests/cases/flat_case_engine_stub.v --out $(FLAT_CASE_BAD)/stub,u_engine0 has no cells)
	$(call checks_must_fail,flat_case_other_module,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --engine-netlist tests/cases/scan_open.v --out $(FLAT_CASE_BAD)/other_module,FLAT FAIL tests/cases/scan_open.v has no module flat_case_engine)
	$(call checks_must_fail,flat_case_missing_spef,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --top-spef $(FLAT_CASE_BAD)/none.spef --out $(FLAT_CASE_BAD)/missing_spef,FLAT FAIL missing $(FLAT_CASE_BAD)/none.spef)
	$(call checks_must_fail,flat_case_scan_en_free,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --sdc $(FLAT_CASE_BAD)/scan_en_free.sdc --out $(FLAT_CASE_BAD)/scan_en_free,FLAT FAIL func slow: 4 pins behind the engine ports not held)
	$(call checks_must_fail,flat_case_scan_en_free_exception,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --sdc $(FLAT_CASE_BAD)/scan_en_free.sdc --out $(FLAT_CASE_BAD)/scan_en_free_exception,FLAT FAIL func slow: no false path from the scan inputs: 1 endpoint not on an SCD pin held off)
	$(call checks_must_fail,flat_case_functional_exception,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --false-from func:data_in --out $(FLAT_CASE_BAD)/functional_exception,FLAT FAIL func slow: no false path from the scan inputs: 1 endpoint .* the first launch_reg/D)
	$(call checks_must_fail,flat_case_engine_reference,$(FLAT_CASE) $(FLAT_CASE_GOOD) \
	  --sdc $(FLAT_CASE_BAD)/engine_reference.sdc --out $(FLAT_CASE_BAD)/engine_reference,FLAT FAIL func slow: 1 port budget reference inside an engine)
