# ============================================================================
# config.mk - channel partition synthesis settings for ORFS
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = channel
export DESIGN_NICKNAME = channel
export PLATFORM        = ihp-sg13g2

# Sources
CHANNEL_RTL ?= $(PROJECT_DIR)/rtl/channel/channel_pkg.sv \
               $(filter-out %/channel_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/channel/*.sv)) \
               $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)
export VERILOG_FILES      = $(CHANNEL_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/channel_func.sdc

# Memories
SRAM_NAMES = RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_1024x64_c2_bm_bist \
             RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)

# Mapping at the slow corner, where the targets hold
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299
export NUM_CORES              = 8
