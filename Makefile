# =============================================================================
# Makefile  Build, test and sign-off targets
# =============================================================================
SHELL           := /bin/bash
LEVELS          := quadrant l1_cache kalisz
THREADS         ?= 6
SIGNOFF_THREADS ?= 3

.PHONY: all test model function early clean-signoff

all: test

include flow/flow.mk
include scripts/fourstate.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The README names this target as the test command.
test: function early ci-flow test-flow fourstate-all test-fourstate

# -----------------------------------------------------------------------------
# Function checks: lock, design, bench and mutants of each level
# -----------------------------------------------------------------------------
FUNCTION_TARGETS := $(addprefix function-,$(LEVELS))
.PHONY: $(FUNCTION_TARGETS)

function: $(FUNCTION_TARGETS)

$(FUNCTION_TARGETS): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants \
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
