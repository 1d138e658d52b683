# =============================================================================
# config.mk  Flow settings of the l1_cache partition
# =============================================================================
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = l1_cache
export DESIGN_NICKNAME = l1_cache
export PLATFORM        = asap7

# Placement and repair depend on the thread count, so it is pinned.
export FLOW_THREADS    = 8

export VERILOG_FILES   = $(PROJECT_DIR)/rtl/kalisz_pkg.sv \
                         $(PROJECT_DIR)/rtl/sram_64x28.sv \
                         $(PROJECT_DIR)/rtl/sram_256x128.sv \
                         $(PROJECT_DIR)/rtl/regfile_64x64.sv \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/l1_*.sv))
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/l1_cache_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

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
export CORE_WIDTH         = 291.546
export CORE_HEIGHT        = 96.12
export CORE_MARGIN        = 1.08
export UTILIZATION        = 56
export MACRO_HALO         = 2.0
export MACRO_PAIRS        = fakeram_256x128:10.0 fakeregfile_64x64:8.0
export BANK_CHANNEL       = 10.0
export CENTRE_COLUMN      = 48.6
export TAG_CHANNEL        = 8.0
export PINS_NORTH         = clk rst_n req_* cpl_* vta_* cfg_* scan_*
export PINS_SOUTH         = ret_*
export PINS_EAST          = l2req_* l2fill_*
export PDN_M5_PITCH       = 5.4
export PDN_M6_PITCH       = 5.4
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export ABSTRACT_OPEN_LAYERS =

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.62
export SETUP_MARGIN       = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export CTS_BUFFERS        = BUFx12_ASAP7_75t_L
export HOLD_MARGIN        = 5
# Input port buffers with 50 ps of setup slack become hold cells
# (partition_cts.tcl), read where the top builds its trunk.
export CLOCK_TRUNK        = partition_cts.tcl
export PORT_HOLD_CELL     = HB2xp67_ASAP7_75t_R
export PORT_HOLD_SLACK    = 50

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------
export MIN_CLOCK_LAYER    = M4
export ROUTING_ADJUSTMENT = 0.25
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY    = fake.*
