# ---------------------------------------------------------------------------
# config.mk  Flow settings for monza_ddp on IHP SG13G2
# ---------------------------------------------------------------------------

export DESIGN_NAME = monza_ddp
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

# Paths in the file list are relative to the repository root.
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's,//.*,,' -e '/^[+-]/d' $(RTL_FILE_LIST) 2>/dev/null))
export SDC_FILE = $(PROJECT_ROOT)/constraints/monza_ddp_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------------------
# Corner-turn SRAM
# ---------------------------------------------------------------------------

export SRAM_MACRO = RM_IHPSG13_1P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_MACRO).gds

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The area script maps for delay on this kit and closes faster than the
# default speed script. ABC takes its clock period from "set clk_period"
# in the SDC, and the floorplan removes the buffers that it adds.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ---------------------------------------------------------------------------
# Floorplan and routing
# ---------------------------------------------------------------------------

# Starting utilization counts the scan-replaced cells and the macros over
# the core. The aspect ratio is die width to height.
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.5

# Outline fixed at RTL freeze, in um: die width and height, and the core's
# offset from the die edge across and upright
export FLOORPLAN_DIE_SIZE    = 2313.12 1542.24
export FLOORPLAN_CORE_OFFSET = 10.08 11.34

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
