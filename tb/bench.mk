# TESTBENCH

BENCH_DIR      := build/bench
BENCH_JSON      = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_TOP       = $(shell $(BENCH_JSON) 'd["bench"]["top"]')
BENCH_FILES     = $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_RTL       = $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_RUNS      = $(shell $(BENCH_JSON) '" ".join(chr(34) + p + chr(34) for p in d["bench"]["plusargs"])')
BENCH_PERIOD    = $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS   := $(BENCH_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(BENCH_CELLS)/sg13g2_udp.v \
                  $(BENCH_CELLS)/sg13g2_stdcell.v

.PHONY: cases bench model-check

cases:
	python3 model/gen_cases.py

model-check:
	python3 model/check_model.py
	@if python3 model/check_model.py --wrong > /dev/null; then \
	  echo "model check did not fail on a wrong value"; exit 1; \
	else \
	  echo "model check fails on a wrong value, as it must"; \
	fi

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) design.json
	@test -n "$(PDK_ROOT)" || (echo "PDK_ROOT is not set"; exit 1)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) -j 2 \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# Every run must end on BENCH PASS; the log of each run is kept beside the
# binary.
bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  printf '%-28s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then failed=1; fi; \
	done; \
	test $$failed = 0
