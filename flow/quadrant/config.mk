# =============================================================================
# config.mk  Flow settings of the quadrant partition
# =============================================================================
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = quadrant
export DESIGN_NICKNAME = quadrant
export PLATFORM        = asap7

export VERILOG_FILES   = $(PROJECT_DIR)/rtl/kalisz_pkg.sv \
                         $(PROJECT_DIR)/rtl/sram_64x28.sv \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/quad_*.sv)) \
                         $(PROJECT_DIR)/rtl/quadrant.sv
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/quadrant_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# Adders go to ABC rather than to the platform's full-adder cells, which are
# slow at the slow corner.
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ADDER_MAP_FILE    :=

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export CORE_WIDTH         = 78.678
export CORE_HEIGHT        = 73.17
export CORE_MARGIN        = 1.08
export UTILIZATION        = 52
export MACRO_HALO         = 2.0
export MACRO_PAIRS        = fakeram7_64x28:8.0
export VTA_CHANNEL        = 8.0
export PINS_NORTH         = disp_*
export PINS_SOUTH         = clk rst_n iss_* cpl_* vta_* score_* decay_tick cutoff* cfg_* scan_*
export PDN_M5_PITCH       = 5.4
export PDN_M6_PITCH       = 5.4
export MIN_ROUTING_LAYER  = M2
# Quadrant signals stay under M6, so the top can run its wires across the
# spine over the quadrants on M6.
export MAX_ROUTING_LAYER  = M5
export ABSTRACT_OPEN_LAYERS = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.62
export SETUP_MARGIN       = 0
export SELECT_PATH_FROM   = u_arbiter.eligible* u_arbiter.age*

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export CTS_BUFFERS        = BUFx12_ASAP7_75t_L
export HOLD_MARGIN        = 5

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------
export MIN_CLOCK_LAYER    = M4
export ROUTING_ADJUSTMENT = 0.25
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY    = fake.*
