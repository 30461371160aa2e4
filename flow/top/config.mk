export PLATFORM = ihp-sg13g2
export DESIGN_NAME = vardar_azc
export DESIGN_NICKNAME = vardar_azc
export WORK_HOME = $(abspath build/vardar_azc)

# SOURCES
# Sources, constraints and engine views are named in flow/top.mk.
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# HARDENED ENGINE
# The engine is a black box here. Its abstract and one timing view a corner
# come from the engine's own database.
export SYNTH_BLACKBOXES = azc_engine
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/azc_engine.lef

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ENGINE_VIEWS)/azc_engine_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ENGINE_VIEWS)/azc_engine_fast.lib
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/azc_engine_slow.lib

# Synthesis maps against the aged slow corner, as the engine does. The engine's SRAMs are read too,
# only so that the engine's own files, which read_slang parses with the rest, elaborate. They never
# reach the top's netlist.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export LIB_FILES = $(SLOW_LIB_FILES) \
                   $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 8

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
