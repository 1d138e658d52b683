# =============================================================================
# config.mk  Flow settings of the kalisz top level
# =============================================================================
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = kalisz
export DESIGN_NICKNAME = kalisz
export PLATFORM        = asap7

# The partitions are black boxes here, but the front end still elaborates
# their bodies, so all of the RTL and the SRAM views are read.
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/kalisz_pkg.sv \
                         $(filter-out %/kalisz_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/kalisz_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# The partitions come in as placed views from their own runs
export PARTITIONS      = quadrant l1_cache
export PARTITION_SOURCE = views
# The top runs on eight threads whatever the partitions use.
export FLOW_THREADS    = 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES   = quadrant l1_cache
# Adders go to ABC rather than to the platform's full-adder cells, which are
# slow at the slow corner.
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ADDER_MAP_FILE    :=

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export EDGE_BAND          = 3.0
# Channels at the 12 um limit widen the die, and with it the throttle's corner,
# by 18 um. The 42 um corner overflowed (run k14).
export PARTITION_GAP      = 12.0
export SPINE_HEIGHT       = 12.0
# A halo of four rows round each partition leaves five rows of the 3 um edge
# band for port buffers and taps.
export MACRO_HALO         = 1.08
# The core's M5 straps stop this far from a partition. At the placement
# halo they stopped 0.36 um short of the VDD rail of the last row under the
# L1, which was then fed only from its ends, 300 um apart (run k20: 447 mV
# static drop at the port buffers on that row).
export PDN_PARTITION_HALO = 0.54
export MACRO_PAIRS        =
export PINS_NORTH         = clk rst_n disp*
export PINS_SOUTH         = ret_*
export PINS_EAST          = l2req_* l2fill_*
export PINS_WEST          = pclk presetn apb_* scan_*
export PDN_M5_PITCH       = 5.4
export PDN_M6_PITCH       = 5.4
# M7 pairs every 5.4 um, the partitions' M6 pitch. At 10.8 um the stretch of
# a partition's M6 pin between two M7 crossings carried up to 10 mV at an
# SRAM's strap (run k21, make check-targets, ir_crossings), which neither
# level's analysis counts, and took the drop from the M7 pins to 2.5%.
export PDN_M7_PITCH       = 5.4
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.60
# The throttle goes to the south-east corner after global placement, where
# its cells take about 30% of the area, and they are spread over all of it.
export PLACE_HOOK         = kalisz_place.tcl
export THROTTLE_DENSITY   = 0.45
# Repair buffers that land over the L1 go up to the spine.
export REPAIR_HOOK        = kalisz_repair.tcl
# A partition output whose top net carries more than 5 fF of wire gets a
# buffer just outside the partition, level with its pin: a view's output
# tables hold for a short stub, not for a long top wire
# (partition_outputs.tcl).
export PARTITION_OUTPUT_WIRE   = 5
export PARTITION_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_L
# A top input whose loads include a cell other than a buffer (the top's
# own scan inputs, which scan_stitch.tcl links after the port buffers) gets
# a buffer at its pin (port_inputs.tcl, from the repair hook).
export PORT_INPUT_BUFFER       = BUFx2_ASAP7_75t_L
export SETUP_MARGIN       = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export CTS_BUFFERS        = BUFx12_ASAP7_75t_L
export HOLD_MARGIN        = 5
export CLOCK_TRUNK        = kalisz_trunk.tcl
# Registers that the builder leaves on an inner net of the tree go to the
# nearest leaf buffer's net.
export CTS_HOOK           = kalisz_clock.tcl

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------
export MIN_CLOCK_LAYER    = M4
# The spine's global-route cells run one track over the capacity that a
# derating of 0.25 leaves, under the M7 straps, so the top derates less and
# leaves the rest to the detailed router.
export ROUTING_ADJUSTMENT = 0.15
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY    = fake.*
