export PLATFORM = ihp-sg13g2
export DESIGN_NAME = azc_engine
export DESIGN_NICKNAME = azc_engine
export WORK_HOME = $(abspath build/azc_engine)

# SOURCES
# The engine's file list is the one in its design file.
ENGINE_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/azc_engine.json"))["files"]))')
export VERILOG_FILES = $(ENGINE_VERILOG)
export SDC_FILE = constraints/azc_engine.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis maps against the slow corner, where the bank read binds the period.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# On IHP the area script of ABC gives the faster logic at this size. The buffers that ABC leaves
# are taken out at the floorplan and the placed netlist is buffered again.
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 6
