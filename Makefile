# =============================================================================
# Makefile  Build, test and sign-off targets
# =============================================================================
SHELL           := /bin/bash
LEVELS          := quadrant l1_cache kalisz
THREADS         ?= 4
SIGNOFF_THREADS ?= 3

.PHONY: all test model function early clean-signoff

all: test

include flow/flow.mk
include scripts/fourstate.mk
include scripts/checks.mk
include scripts/final.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The README names this target as the test command.
test: function early ci-flow test-flow fourstate-all test-fourstate test-checks ci-scan-shift test-scan-shift

# -----------------------------------------------------------------------------
# Function checks: lock, design, bench, mutants and coverage of each level
# -----------------------------------------------------------------------------
FUNCTION_TARGETS := $(addprefix function-,$(LEVELS) quadrant_final kalisz_final)
.PHONY: $(FUNCTION_TARGETS)

function: $(FUNCTION_TARGETS)

# The final revision's checks run on the patched copy of the sources.
function-quadrant_final function-kalisz_final: final-src

$(FUNCTION_TARGETS): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage \
	  -j $(SIGNOFF_THREADS) --out build/signoff/function_$*

# -----------------------------------------------------------------------------
# Early constraint checks: placed l1_cache, synthesized quadrant and top
# -----------------------------------------------------------------------------
EARLY_TARGETS := $(addprefix early-,$(LEVELS))
.PHONY: $(EARLY_TARGETS)

early: $(EARLY_TARGETS)

early-l1_cache: place-l1_cache
	signoff run signoff/l1_cache.toml -j $(SIGNOFF_THREADS) \
	  --early build/flow/l1_cache/place/l1_cache.odb --out build/signoff/early_l1_cache

early-quadrant: synth-quadrant
	signoff run signoff/quadrant.toml -j $(SIGNOFF_THREADS) \
	  --early build/flow/quadrant/synth/quadrant.v --out build/signoff/early_quadrant

early-kalisz: synth-kalisz
	signoff run signoff/kalisz.toml -j $(SIGNOFF_THREADS) \
	  --early build/flow/kalisz/synth/kalisz.v --out build/signoff/early_kalisz

# -----------------------------------------------------------------------------
# Four-state simulation of the RTL and of every synthesized netlist
# -----------------------------------------------------------------------------
.PHONY: fourstate-all

fourstate-all: synth-quadrant synth-l1_cache synth-kalisz
	$(MAKE) --no-print-directory fourstate

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
model:
	bash model/run_models.sh build/model

# -----------------------------------------------------------------------------
# Full sign-off, outside CI
# -----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, then the signoff command on each
# level and the project's own checks, scheduled on SIGNOFF_CORES cores by
# scripts/signoff_all.py. A failed step stops only the steps that need its
# result. The partitions are signed off before the top, whose levels check
# reads their verdicts. Steps, times and verdicts go to build/signoff_all.
SIGNOFF_CORES   ?= $(shell nproc)
SIGNOFF_TARGETS := $(addprefix signoff-,$(LEVELS) quadrant_final kalisz_final)
.PHONY: signoff $(SIGNOFF_TARGETS)

signoff:
	python3 scripts/signoff_all.py --cores $(SIGNOFF_CORES) --out build/signoff_all

# One level at a time. A top needs its partitions' sign-off reports, and
# makes them only when they are missing.
signoff-quadrant: views-quadrant
signoff-l1_cache: views-l1_cache
signoff-kalisz: gds-kalisz build/signoff/quadrant/report.json build/signoff/l1_cache/report.json

# The final revision: the quadrant again, and the base top repaired under it
signoff-quadrant_final: views-quadrant_final
signoff-kalisz_final: gds-kalisz_final build/signoff/quadrant_final/report.json \
                      build/signoff/l1_cache/report.json

$(SIGNOFF_TARGETS): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$*

build/signoff/%/report.json:
	$(MAKE) --no-print-directory signoff-$*

# -----------------------------------------------------------------------------
# Hand-off views of both revisions
# -----------------------------------------------------------------------------
# One folder a revision and level: GDS, abstract LEF, Liberty at the slow,
# typical and fast corners, netlist, SPEF and the SDC of each mode. The final
# revision shares the base L1.
HANDOFF := build/handoff
.PHONY: handoff handoff-base handoff-final views-kalisz_final

define collect_views
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/$(2)/views/$(2).gds $(3)/$(2)/views/$(2).lef $(3)/$(2)/views/$(2).v \
	   $(3)/$(2)/views/$(2).spef $(3)/$(2)/views/$(2)_slow.lib \
	   $(3)/$(2)/views/$(2)_typical.lib $(3)/$(2)/views/$(2)_fast.lib \
	   constraints/$(2)_func.sdc constraints/$(2)_shift.sdc $(HANDOFF)/$(1)/$(2)/
endef

handoff: handoff-base handoff-final

handoff-base: views-quadrant views-l1_cache views-kalisz
	$(call collect_views,base,quadrant,build/flow)
	$(call collect_views,base,l1_cache,build/flow)
	$(call collect_views,base,kalisz,build/flow)

views-kalisz_final: gds-kalisz_final
	$(FINAL_MAKE) LEVEL=kalisz stage-views

handoff-final: views-quadrant_final views-l1_cache views-kalisz_final
	$(call collect_views,final,quadrant,build/final/flow)
	$(call collect_views,final,l1_cache,build/flow)
	$(call collect_views,final,kalisz,build/final/flow)

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# Every chain of a level is flushed on its final netlist. CI runs the placed
# L1 netlist, and a copy with one link broken, which must fail.
SCAN_SHIFT_TARGETS := $(addprefix scan-shift-,$(LEVELS))
.PHONY: $(SCAN_SHIFT_TARGETS) test-scan-shift ci-scan-shift

$(SCAN_SHIFT_TARGETS): scan-shift-%: clean-%
	bash scripts/scan_shift.sh $* build/flow/$*/clean/$*.v \
	  build/flow/$*/place/scan_chains.txt build/scan_shift/$*

.PHONY: scan-shift-quadrant_final scan-shift-kalisz_final

scan-shift-quadrant_final: views-quadrant_final
	bash scripts/scan_shift.sh quadrant build/final/flow/quadrant/clean/quadrant.v \
	  build/final/flow/quadrant/place/scan_chains.txt build/scan_shift/quadrant_final

# The final top keeps the base top's chains.
scan-shift-kalisz_final: gds-kalisz_final
	bash scripts/scan_shift.sh kalisz build/final/flow/kalisz/clean/kalisz.v \
	  build/flow/kalisz/place/scan_chains.txt build/scan_shift/kalisz_final

ci-scan-shift: place-l1_cache
	bash scripts/scan_shift.sh l1_cache build/flow/l1_cache/place/l1_cache.v \
	  build/flow/l1_cache/place/scan_chains.txt build/scan_shift/ci_l1_cache

test-scan-shift: place-l1_cache
	bash scripts/scan_shift.sh --expect-fail l1_cache build/flow/l1_cache/place/l1_cache.v \
	  build/flow/l1_cache/place/scan_chains.txt build/scan_shift/bad_l1_cache
