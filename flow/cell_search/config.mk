# ============================================================================
# config.mk - cell_search top-level synthesis settings for ORFS
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = cell_search
export DESIGN_NICKNAME = cell_search
export PLATFORM        = ihp-sg13g2

# Sources; the partition is hardened on its own and stays a black box here,
# though the reader elaborates it and needs all its sources
TOP_RTL ?= $(PROJECT_DIR)/rtl/channel/channel_pkg.sv \
           $(filter-out %/channel_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/channel/*.sv)) \
           $(wildcard $(PROJECT_DIR)/rtl/top/*.sv) \
           $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)
export VERILOG_FILES      = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = channel
export SDC_FILE           = $(PROJECT_DIR)/constraints/cell_search_func.sdc

# Memories; the partition's two kinds are read for its black box only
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
