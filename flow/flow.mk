# =============================================================================
# flow.mk  Synthesis, floorplan and placement of every level
# =============================================================================
FLOW_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_DIR     := $(patsubst %/,%,$(dir $(FLOW_MK)))
PROJECT_DIR  := $(patsubst %/,%,$(dir $(FLOW_DIR)))
# The final revision is built from the patched copy of the sources, in a
# folder of its own.
REVISION     ?= base
export REVISION
ifeq ($(REVISION),final)
FLOW_OUT     ?= $(PROJECT_DIR)/build/final/flow
endif
FLOW_OUT     ?= $(PROJECT_DIR)/build/flow
FLOW_LEVELS  := quadrant l1_cache kalisz
THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: ci-flow test-flow

# -----------------------------------------------------------------------------
# Level targets
# -----------------------------------------------------------------------------
SYNTH_TARGETS     := $(addprefix synth-,$(FLOW_LEVELS))
FLOORPLAN_TARGETS := $(addprefix floorplan-,$(FLOW_LEVELS))
PLACE_TARGETS     := $(addprefix place-,$(FLOW_LEVELS))
CTS_TARGETS       := $(addprefix cts-,$(FLOW_LEVELS))
ROUTE_TARGETS     := $(addprefix route-,$(FLOW_LEVELS))
ECO_TARGETS       := $(addprefix eco-,$(FLOW_LEVELS))
CLEAN_TARGETS     := $(addprefix clean-,$(FLOW_LEVELS))
GDS_TARGETS       := $(addprefix gds-,$(FLOW_LEVELS))
VIEW_TARGETS      := $(addprefix views-,$(FLOW_LEVELS))
CHECK_TARGETS     := $(addprefix check-floorplan-,$(FLOW_LEVELS))
RUN_TARGETS       := $(addprefix run-,$(FLOW_LEVELS))

.PHONY: $(SYNTH_TARGETS) $(FLOORPLAN_TARGETS) $(PLACE_TARGETS) $(CHECK_TARGETS)
.PHONY: $(RUN_TARGETS) $(CTS_TARGETS) $(ROUTE_TARGETS) $(ECO_TARGETS) $(GDS_TARGETS)
.PHONY: $(CLEAN_TARGETS)
.PHONY: $(VIEW_TARGETS)

STAGE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_MK) THREADS=$(THREADS) \
             DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(SYNTH_TARGETS): synth-%:
	$(STAGE_MAKE) LEVEL=$* stage-synth

$(FLOORPLAN_TARGETS): floorplan-%: synth-%
	$(STAGE_MAKE) LEVEL=$* stage-floorplan

$(PLACE_TARGETS): place-%: floorplan-%
	$(STAGE_MAKE) LEVEL=$* stage-place

$(CTS_TARGETS): cts-%: place-%
	$(STAGE_MAKE) LEVEL=$* stage-cts

$(ROUTE_TARGETS): route-%: cts-%
	$(STAGE_MAKE) LEVEL=$* stage-route

$(ECO_TARGETS): eco-%: route-%
	$(STAGE_MAKE) LEVEL=$* stage-eco

$(CLEAN_TARGETS): clean-%: eco-%
	$(STAGE_MAKE) LEVEL=$* stage-clean

$(GDS_TARGETS): gds-%: clean-%
	$(STAGE_MAKE) LEVEL=$* stage-gds

$(VIEW_TARGETS): views-%: gds-%
	$(STAGE_MAKE) LEVEL=$* stage-views

$(CHECK_TARGETS): check-floorplan-%: place-%
	$(STAGE_MAKE) LEVEL=$* stage-check CHECK_DB=$(FLOW_OUT)/$*/place/$*.odb

# An OpenROAD script in a level's settings: make run-quadrant SCRIPT=file.tcl
$(RUN_TARGETS): run-%:
	$(STAGE_MAKE) LEVEL=$* stage-run SCRIPT=$(abspath $(SCRIPT))

# The top floorplan places the partitions from their hand-off views.
floorplan-kalisz: views-quadrant views-l1_cache

# -----------------------------------------------------------------------------
# Final revision
# -----------------------------------------------------------------------------
# The final quadrant is built from the patched sources on the base
# quadrant's floorplan. The final top repairs the base top's routed database
# under the final quadrant's views, beside the base L1's.
FINAL_FLOW = $(PROJECT_DIR)/build/final/flow
FINAL_MAKE = $(MAKE) --no-print-directory -f $(FLOW_MK) REVISION=final THREADS=$(THREADS) \
             DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: views-quadrant_final gds-kalisz_final

views-quadrant_final: final-src floorplan-quadrant
	$(FINAL_MAKE) views-quadrant

gds-kalisz_final: views-quadrant_final clean-kalisz views-l1_cache
	mkdir -p $(FINAL_FLOW)
	ln -sfn ../../flow/l1_cache $(FINAL_FLOW)/l1_cache
	$(FINAL_MAKE) LEVEL=kalisz stage-swap
	$(FINAL_MAKE) LEVEL=kalisz stage-eco
	$(FINAL_MAKE) LEVEL=kalisz stage-clean
	$(FINAL_MAKE) LEVEL=kalisz stage-gds

# -----------------------------------------------------------------------------
# Continuous integration: the main partition through placement
# -----------------------------------------------------------------------------
ci-flow: check-floorplan-l1_cache

# The check must fail on this database, which misses the l1_cache targets
# for utilization, halo, orientation, pins, supply pins and scan flops.
test-flow:
	if $(STAGE_MAKE) LEVEL=l1_cache stage-check \
	     CHECK_DB=$(PROJECT_DIR)/tests/cases/check_floorplan_bad/l1_cache.def; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# =============================================================================
# Stages of one level, run as a sub-make with LEVEL set
# =============================================================================
ifdef LEVEL

PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LEVEL_CONFIG := $(FLOW_DIR)/$(LEVEL)/config.mk
include $(LEVEL_CONFIG)
LIB_MODEL     = NLDM
include $(PLATFORM_DIR)/config.mk

# Final revision
# The quadrant takes the patched sources and the base's outline, pins and
# macros, at 56% in that outline. The top starts from the base top's routed
# database. These settings stay out of the level's own file, whose content
# every stage of the base revision depends on.
ifeq ($(REVISION),final)
ifeq ($(LEVEL),quadrant)
FINAL_RTL             = $(PROJECT_DIR)/build/final/src/rtl
export VERILOG_FILES  = $(FINAL_RTL)/kalisz_pkg.sv $(FINAL_RTL)/sram_64x28.sv \
                        $(sort $(wildcard $(FINAL_RTL)/quad_*.sv)) $(FINAL_RTL)/quadrant.sv
export UTILIZATION    = 56
export FLOORPLAN_BASE = $(PROJECT_DIR)/build/flow/quadrant/floorplan/quadrant.odb
# About 200 flops more than the base in the same outline. Leaves of up to 50
# sinks within 120 um cut the clock tree from about 340 buffers to 77, and
# input port buffers with 50 ps of setup slack become hold cells
# (partition_cts.tcl). The slowest clock pin stays near 52 ps at the slow
# corner.
export CLOCK_TRUNK      = partition_cts.tcl
export CTS_SINK_CLUSTER = 50 120
export PORT_HOLD_CELL   = HB2xp67_ASAP7_75t_R
export PORT_HOLD_SLACK  = 50
# The ECO's first round reroutes every wire (full); the rounds after it
# route again only the nets that their repair touched (incremental), so
# that the clock wires of the first round stay as they are. A full reroute
# can leave a few ps of hold or setup that the repair's estimate did not
# see. The repair aims 10 ps past zero of setup, as in the L1's ECO, and the
# fillers go out before the full round's repair, since hold buffers cannot
# be legalized among them (DPL-0036).
export ECO_SETUP_MARGIN = 10
export ECO_FILLERS_FIRST = 1
export ECO_REROUTE      = full incremental
# The tree's leaves of 50 sinks come out of a reroute at about 40 to 71 ps
# of slew at the slow corner on the flow's extracted wires, against the
# sign-off's 60 ps at TT. The full round therefore splits every leaf over
# 45 ps into two buffers of half the drive. A later split round would route
# the clock again, and the split halves of 25 sinks stay near 45 to 56 ps
# at the slow corner, so no later round splits; the rounds go on, up to
# four, while hold, setup or a slew limit is missed.
export ECO_CLOCK_SPLIT  = 45
export ECO_ROUNDS       = 4
# These settings stay out of the level's files, so they enter the ECO's
# input hash here.
FINAL_ECO_SETTINGS = $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_FILLERS_FIRST) $(ECO_CLOCK_SPLIT) \
                     $(ECO_REROUTE)
endif
ifeq ($(LEVEL),kalisz)
export ECO_BASE       = $(PROJECT_DIR)/build/flow/kalisz/clean/kalisz.odb
# Clock ECO of the final top, after the swap (clock_delays.tcl). The final
# quadrant clocks its port registers about 10 ps later than the base
# quadrant, against a top that is balanced for the base quadrant. Flat
# timing of run f8 (the final top without the ECO, on the flow's extracted
# wires) put u_quad3's score registers at up to 387.6 ps at SS against the
# top's throttle message registers that capture them at 323.5 to 327.3 ps
# (u_throttle.hit_msg_warp[59] at 324.6 ps: 63.1 ps of boundary skew
# against 62.5 ps), and u_quad3's probe register at 375.9 ps against
# u_fanout.quad_probe_valid[3] at 318.7 ps (57.2 ps). One tree buffer goes
# ahead of each of these register groups.
export ECO_CLOCK_DELAYS = u_throttle.hit_msg_warp* 1 u_throttle.decay_msg_warp* 1 \
                          u_fanout.quad_probe_valid* 1
endif
endif

LEVEL_OUT     = $(FLOW_OUT)/$(LEVEL)
SCRIPTS       = $(FLOW_DIR)/scripts
NETLIST       = $(LEVEL_OUT)/synth/$(LEVEL).v
ORFS_RESULTS  = $(LEVEL_OUT)/synth/orfs/results/asap7/$(LEVEL)/base
ORFS_REPORTS  = $(LEVEL_OUT)/synth/orfs/reports/asap7/$(LEVEL)/base

# The layout picture needs Qt without a display.
export QT_QPA_PLATFORM = offscreen
export FLOW_SCRIPTS = $(SCRIPTS)
export LEVEL_OUT
export NETLIST
export PROJECT_DIR
export CHECK_DB

# A stage runs again only when the content of its inputs changes. The hash
# of the input files and settings is kept beside the result and written
# after success. The thread count is a setting of the OpenROAD stages,
# whose placement and repair depend on it.
# $(1) stage, $(2) result, $(3) input files, $(4) settings, $(5) command
define run_stage
	@mkdir -p $(LEVEL_OUT)/$(1)
	@sum=$$( { cat $(3); echo "$(4)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(LEVEL_OUT)/$(1)/$(2) ] && \
	   [ "$$sum" = "$$(cat $(LEVEL_OUT)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged, result kept"; \
	else \
	  rm -f $(LEVEL_OUT)/$(1)/inputs.sha256 && \
	  ( $(5) ) && echo "$$sum" > $(LEVEL_OUT)/$(1)/inputs.sha256; \
	fi
endef

# A level may pin its own thread count, since placement and repair depend on
# it. The others take THREADS.
LEVEL_THREADS = $(or $(FLOW_THREADS),$(THREADS))
OPENROAD_RUN  = $(OPENROAD) -no_init -exit -threads $(LEVEL_THREADS)

# -----------------------------------------------------------------------------
# Synthesis (ORFS, slow corner)
# -----------------------------------------------------------------------------
# ORFS runs in a clean environment, so that the settings exported here are
# not appended twice by the platform configuration.
ORFS_ENV = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) \
           PYTHON_EXE=$$(command -v python3)

# Synthesis depends on these settings only, so that a change of floorplan
# settings in the same file does not synthesize again.
SYNTH_INPUTS   = $(VERILOG_FILES) $(SDC_FILE)
SYNTH_SETTINGS = $(foreach name,DESIGN_NAME CORNER ASAP7_USE_VT SYNTH_HDL_FRONTEND \
                   SYNTH_HIERARCHICAL SYNTH_ARGS SYNTH_BLACKBOXES ABC_AREA \
                   ADDER_MAP_FILE ADDITIONAL_LIBS DONT_USE_CELLS,$(name)=$($(name)))

# Yosys writes the header localparams of a black-boxed partition as
# parameters of its instance, which OpenSTA cannot read, so they are dropped.
STRIP_PARAMETERS = s/^(  \w+) \#\(\n(?:    \.\w+\([^)]*\),?\n)+  \) /$$1 /mg

.PHONY: stage-synth stage-floorplan stage-place stage-check stage-run

stage-check:
	$(OPENROAD_RUN) $(PROJECT_DIR)/scripts/check_floorplan.tcl

stage-run:
	$(OPENROAD_RUN) $(SCRIPT)

stage-synth:
	$(call run_stage,synth,$(LEVEL).v,$(SYNTH_INPUTS),$(SYNTH_SETTINGS), \
	  rm -rf $(LEVEL_OUT)/synth/orfs && \
	  $(ORFS_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(LEVEL_CONFIG) WORK_HOME=$(LEVEL_OUT)/synth/orfs \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	    VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(SDC_FILE) \
	    $(ORFS_RESULTS)/1_2_yosys.v && \
	  perl -0pe '$(STRIP_PARAMETERS)' $(ORFS_RESULTS)/1_2_yosys.v > $(NETLIST) && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(LEVEL_OUT)/synth/synth_stat.txt)

# -----------------------------------------------------------------------------
# Floorplan: scan flops, outline, macros, pins, taps and power grid
# -----------------------------------------------------------------------------
PARTITION_VIEWS  = $(foreach name,$(PARTITIONS),$(addprefix $(FLOW_OUT)/$(name)/views/$(name),.lef _slow.lib _typical.lib _fast.lib))

FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) $(LEVEL_CONFIG) \
                   $(SCRIPTS)/common.tcl $(SCRIPTS)/floorplan.tcl \
                   $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/$(LEVEL)_plan.tcl \
                   $(SCRIPTS)/pdn.tcl $(PARTITION_VIEWS) \
                   $(if $(FLOORPLAN_BASE),$(FLOORPLAN_BASE) $(SCRIPTS)/base_plan.tcl)

stage-floorplan:
	$(call run_stage,floorplan,$(LEVEL).odb,$(FLOORPLAN_INPUTS),$(DONT_USE_CELLS) $(LEVEL_THREADS), \
	  $(OPENROAD_RUN) -log $(LEVEL_OUT)/floorplan/floorplan.log \
	    $(SCRIPTS)/floorplan.tcl)

# -----------------------------------------------------------------------------
# Placement: global, repair, detailed, reports and picture
# -----------------------------------------------------------------------------
PLACE_INPUTS = $(LEVEL_OUT)/floorplan/$(LEVEL).odb $(SDC_FILE) $(LEVEL_CONFIG) \
               $(SCRIPTS)/common.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/scan_stitch.tcl \
               $(SCRIPTS)/report.tcl $(SCRIPTS)/image.tcl \
               $(SCRIPTS)/abstract.tcl $(PARTITION_VIEWS) \
               $(if $(PLACE_HOOK),$(SCRIPTS)/$(PLACE_HOOK)) \
               $(if $(REPAIR_HOOK),$(SCRIPTS)/$(REPAIR_HOOK)) \
               $(if $(PARTITION_OUTPUT_WIRE),$(SCRIPTS)/partition_outputs.tcl) \
               $(if $(PORT_INPUT_BUFFER),$(SCRIPTS)/port_inputs.tcl)

stage-place:
	$(call run_stage,place,$(LEVEL).odb,$(PLACE_INPUTS),$(DONT_USE_CELLS) $(LEVEL_THREADS), \
	  $(OPENROAD_RUN) -log $(LEVEL_OUT)/place/place.log \
	    $(SCRIPTS)/place.tcl)

# -----------------------------------------------------------------------------
# Clock tree and timing repair at two corners
# -----------------------------------------------------------------------------
CTS_INPUTS = $(LEVEL_OUT)/place/$(LEVEL).odb $(SDC_FILE) $(LEVEL_CONFIG) \
             $(SCRIPTS)/common.tcl $(SCRIPTS)/cts.tcl $(PARTITION_VIEWS) \
             $(if $(CLOCK_TRUNK),$(SCRIPTS)/$(CLOCK_TRUNK)) \
             $(if $(CTS_HOOK),$(SCRIPTS)/$(CTS_HOOK) $(SCRIPTS)/clock_delays.tcl)

.PHONY: stage-cts stage-route stage-eco stage-gds stage-views

stage-cts:
	$(call run_stage,cts,$(LEVEL).odb,$(CTS_INPUTS),$(DONT_USE_CELLS) $(LEVEL_THREADS), \
	  $(OPENROAD_RUN) -log $(LEVEL_OUT)/cts/cts.log $(SCRIPTS)/cts.tcl)

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
ROUTE_INPUTS = $(LEVEL_OUT)/cts/$(LEVEL).odb $(SDC_FILE) $(LEVEL_CONFIG) \
               $(SCRIPTS)/common.tcl $(SCRIPTS)/route.tcl $(PARTITION_VIEWS)

stage-route:
	$(call run_stage,route,$(LEVEL).odb,$(ROUTE_INPUTS),$(DONT_USE_CELLS) $(LEVEL_THREADS), \
	  $(OPENROAD_RUN) -log $(LEVEL_OUT)/route/route.log $(SCRIPTS)/route.tcl)

# A later revision of the top takes the base top's routed database as its
# route stage, with the later revision's partition views.
SWAP_INPUTS = $(ECO_BASE) $(SDC_FILE) $(LEVEL_CONFIG) $(SCRIPTS)/common.tcl \
              $(SCRIPTS)/swap.tcl $(SCRIPTS)/clock_delays.tcl $(PARTITION_VIEWS)

.PHONY: stage-swap

stage-swap:
	$(call run_stage,route,$(LEVEL).odb,$(SWAP_INPUTS),$(DONT_USE_CELLS) $(LEVEL_THREADS) $(ECO_CLOCK_DELAYS), \
	  $(OPENROAD_RUN) -log $(LEVEL_OUT)/route/swap.log $(SCRIPTS)/swap.tcl)

# -----------------------------------------------------------------------------
# Repair against extracted wires
# -----------------------------------------------------------------------------
ECO_INPUTS = $(LEVEL_OUT)/route/$(LEVEL).odb $(LEVEL_OUT)/route/$(LEVEL).spef $(SDC_FILE) \
             $(LEVEL_CONFIG) $(SCRIPTS)/common.tcl $(SCRIPTS)/eco.tcl $(PARTITION_VIEWS)

# A level's settings of this stage alone (margins of the repair) sit in its
# eco.mk, so that a change there reruns this stage and the later ones only.
ECO_CONFIG := $(wildcard $(FLOW_DIR)/$(LEVEL)/eco.mk)
ifneq ($(ECO_CONFIG),)
include $(ECO_CONFIG)
ECO_INPUTS += $(ECO_CONFIG)
endif

stage-eco:
	$(call run_stage,eco,$(LEVEL).odb,$(ECO_INPUTS),$(DONT_USE_CELLS) $(LEVEL_THREADS)$(if $(FINAL_ECO_SETTINGS), $(FINAL_ECO_SETTINGS)), \
	  $(OPENROAD_RUN) -log $(LEVEL_OUT)/eco/eco.log $(SCRIPTS)/eco.tcl)

# -----------------------------------------------------------------------------
# Router violations left by the repair, cleared in a session of their own
# -----------------------------------------------------------------------------
# Without violations the repaired database passes on unchanged.
CLEAN_FILES  = $(addprefix $(LEVEL_OUT)/eco/$(LEVEL),.odb .def .v .spef)
CLEAN_INPUTS = $(CLEAN_FILES) $(LEVEL_OUT)/eco/route_drc.rpt $(SDC_FILE) $(LEVEL_CONFIG) \
               $(SCRIPTS)/common.tcl $(SCRIPTS)/clean.tcl

.PHONY: stage-clean

stage-clean:
	@touch $(LEVEL_OUT)/eco/route_drc.rpt
	$(call run_stage,clean,$(LEVEL).odb,$(CLEAN_INPUTS),$(DONT_USE_CELLS) $(LEVEL_THREADS), \
	  if grep -q "violation type" $(LEVEL_OUT)/eco/route_drc.rpt; then \
	    $(OPENROAD_RUN) -log $(LEVEL_OUT)/clean/clean.log $(SCRIPTS)/clean.tcl; \
	  else \
	    cp $(CLEAN_FILES) $(LEVEL_OUT)/clean/; \
	  fi)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is written there.
PARTITION_GDS = $(foreach name,$(PARTITIONS),$(FLOW_OUT)/$(name)/views/$(name).gds)
GDS_INPUTS    = $(LEVEL_OUT)/clean/$(LEVEL).def $(LEVEL_CONFIG) $(PARTITION_GDS)
export GDS_ALLOW_EMPTY

stage-gds:
	$(call run_stage,gds,$(LEVEL).gds,$(GDS_INPUTS),$(GDS_FILES), \
	  cp $(TECH_LEF) $(LEVEL_OUT)/gds/tech.lef && \
	  $$(command -v python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KLAYOUT_TECH_FILE) --output $(LEVEL_OUT)/gds/klayout.lyt \
	    --lef-files $(LEVEL_OUT)/gds/tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) $(PARTITION_LEFS) \
	    --reference-dir $(LEVEL_OUT)/clean && \
	  klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(LEVEL_OUT)/clean/$(LEVEL).def \
	    -rd in_files="$(GDS_FILES) $(PARTITION_GDS)" -rd seal_file= \
	    -rd out_file=$(LEVEL_OUT)/gds/$(LEVEL).gds \
	    -rd tech_file=$(LEVEL_OUT)/gds/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LEVEL_OUT)/gds/gds.log 2>&1)

PARTITION_LEFS = $(foreach name,$(PARTITIONS),$(FLOW_OUT)/$(name)/views/$(name).lef)

# -----------------------------------------------------------------------------
# Hand-off views of a partition: LEF, Liberty by corner, GDS, netlist, SPEF
# -----------------------------------------------------------------------------
VIEW_INPUTS = $(LEVEL_OUT)/clean/$(LEVEL).odb $(LEVEL_OUT)/gds/$(LEVEL).gds $(SDC_FILE) \
              $(LEVEL_CONFIG) $(SCRIPTS)/common.tcl $(SCRIPTS)/views.tcl \
              $(SCRIPTS)/view_constraints.tcl $(SCRIPTS)/view_outputs.tcl \
              $(PARTITION_VIEWS)

# The three corners run side by side, each in a session of its own, on a
# third of the level's threads: most of a session is the single-threaded
# timing of the constraint tables.
VIEW_THREADS = $(shell echo $$(( ($(LEVEL_THREADS) + 2) / 3 )))

# The top's reset inputs end at max-delay exceptions with their clock
# latency ignored, and its scan enable at multicycle paths of two clocks,
# so their view constraints stay the model's scalars (view_constraints.tcl).
ifeq ($(LEVEL),kalisz)
export VIEW_SCALAR_PINS = rst_n presetn scan_en
endif

stage-views:
	$(call run_stage,views,$(LEVEL)_fast.lib,$(VIEW_INPUTS),$(LEVEL_THREADS)$(if $(VIEW_SCALAR_PINS), $(VIEW_SCALAR_PINS)), \
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(VIEW_THREADS) \
	      -log $(LEVEL_OUT)/views/views_$$corner.log $(SCRIPTS)/views.tcl \
	      > $(LEVEL_OUT)/views/views_$$corner.out 2>&1 & \
	  done; \
	  wait; status=0; \
	  for corner in slow typical fast; do \
	    grep -q '^view_outputs: ' $(LEVEL_OUT)/views/views_$$corner.log || \
	      { echo "views: the $$corner session failed: $(LEVEL_OUT)/views/views_$$corner.log"; status=1; }; \
	  done; \
	  [ $$status -eq 0 ] && \
	  cp $(LEVEL_OUT)/gds/$(LEVEL).gds $(LEVEL_OUT)/clean/$(LEVEL).v \
	     $(LEVEL_OUT)/clean/$(LEVEL).spef $(SDC_FILE) $(LEVEL_OUT)/views/)

endif
