# =============================================================================
# checks.mk  Own checks of the targets that sign-off leaves out
# =============================================================================
CHECKS_OUT     ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_SIGNOFF ?= build/signoff
CHECKS_FLOW    ?= build/flow
CHECKS_LEF     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef

.PHONY: check-targets check-flat check-select test-checks test-targets test-flat
.PHONY: check-targets-final check-flat-final measure-inputs measure-inputs-final test-inputs
.PHONY: test-views check-resets test-resets

# -----------------------------------------------------------------------------
# Utilization, channels, SLVT, shared IR drop and latency
# -----------------------------------------------------------------------------
TARGETS_STAGE           ?= route
TARGETS_DB_quadrant     ?= $(CHECKS_FLOW)/quadrant/$(TARGETS_STAGE)/quadrant.odb
TARGETS_DB_l1_cache     ?= $(CHECKS_FLOW)/l1_cache/$(TARGETS_STAGE)/l1_cache.odb
TARGETS_DB_kalisz       ?= $(CHECKS_FLOW)/kalisz/$(TARGETS_STAGE)/kalisz.odb
TARGETS_REPORT_quadrant ?= $(CHECKS_SIGNOFF)/quadrant/report.json
TARGETS_REPORT_l1_cache ?= $(CHECKS_SIGNOFF)/l1_cache/report.json
TARGETS_REPORT_kalisz   ?= $(CHECKS_SIGNOFF)/kalisz/report.json
TARGETS_BENCH_REPORT    ?= $(TARGETS_REPORT_kalisz)
# 52 for the base quadrant, 56 for the final revision
TARGETS_QUADRANT_PCT    ?= 52

# The crossing tables come from the database that the top's sign-off reads,
# whatever TARGETS_STAGE says, so that they match its IR tables.
TARGETS_CROSSINGS_DB    ?= $(CHECKS_FLOW)/kalisz/clean/kalisz.odb
TARGETS_CROSSINGS       ?= $(CHECKS_OUT)/targets/crossings

TARGETS_RUN = python3 scripts/targets.py --threads $(CHECKS_THREADS)

# A failed extraction leaves no table, and targets.py fails the items that
# need one, so the other items are still judged.
check-targets:
	rm -rf $(TARGETS_CROSSINGS) && mkdir -p $(TARGETS_CROSSINGS)
	CROSSINGS_DB=$(TARGETS_CROSSINGS_DB) CROSSINGS_OUT=$(TARGETS_CROSSINGS) \
	  openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/ir_crossings.tcl \
	  > $(TARGETS_CROSSINGS)/crossings.log 2>&1 || \
	  echo "ir_crossings.tcl failed, see $(TARGETS_CROSSINGS)/crossings.log"
	$(TARGETS_RUN) --out $(CHECKS_OUT)/targets \
	  --quadrant-db $(TARGETS_DB_quadrant) --quadrant-report $(TARGETS_REPORT_quadrant) \
	  --l1_cache-db $(TARGETS_DB_l1_cache) --l1_cache-report $(TARGETS_REPORT_l1_cache) \
	  --kalisz-db $(TARGETS_DB_kalisz) --kalisz-report $(TARGETS_REPORT_kalisz) \
	  --bench-report $(TARGETS_BENCH_REPORT) --crossings $(TARGETS_CROSSINGS) \
	  --quadrant-utilization $(TARGETS_QUADRANT_PCT)

# The final revision: its quadrant and top, beside the base L1
check-targets-final:
	$(MAKE) --no-print-directory check-targets CHECKS_OUT=$(CHECKS_OUT)/final \
	  TARGETS_QUADRANT_PCT=56 \
	  TARGETS_DB_quadrant=build/final/flow/quadrant/$(TARGETS_STAGE)/quadrant.odb \
	  TARGETS_REPORT_quadrant=$(CHECKS_SIGNOFF)/quadrant_final/report.json \
	  TARGETS_DB_kalisz=build/final/flow/kalisz/$(TARGETS_STAGE)/kalisz.odb \
	  TARGETS_REPORT_kalisz=$(CHECKS_SIGNOFF)/kalisz_final/report.json \
	  TARGETS_CROSSINGS_DB=build/final/flow/kalisz/clean/kalisz.odb

# -----------------------------------------------------------------------------
# Flat timing and boundary clock skew
# -----------------------------------------------------------------------------
# FLAT_STAGE=signoff takes the final netlist and the SPEF of each level's
# sign-off run. A flow stage instead (FLAT_STAGE=place) takes that stage's
# netlists with ideal clocks and no parasitics, so the skew items fail.
FLAT_STAGE     ?= signoff
FLAT_SLOW_SPEF ?= SS
FLAT_FAST_SPEF ?= FF
FLAT_QUADRANTS := u_quad0 u_quad1 u_quad2 u_quad3

# Sign-off folders of the top and the quadrant: kalisz_final and
# quadrant_final for the final revision
FLAT_TOP_RUN      ?= kalisz
FLAT_QUADRANT_RUN ?= quadrant

ifeq ($(FLAT_STAGE),signoff)
flat_netlist = $(CHECKS_SIGNOFF)/$(1)/layout/final.v
flat_spefs   = --top-spef $(1) $(CHECKS_SIGNOFF)/$(FLAT_TOP_RUN)/parasitics/$(2).spef \
               $(foreach instance,$(FLAT_QUADRANTS), \
                 --block-spef $(1) $(instance) $(CHECKS_SIGNOFF)/$(FLAT_QUADRANT_RUN)/parasitics/$(2).spef) \
               --block-spef $(1) u_l1 $(CHECKS_SIGNOFF)/l1_cache/parasitics/$(2).spef
FLAT_PARASITICS ?= $(call flat_spefs,slow,$(FLAT_SLOW_SPEF)) $(call flat_spefs,fast,$(FLAT_FAST_SPEF))
else
flat_netlist = $(CHECKS_FLOW)/$(1)/$(FLAT_STAGE)/$(1).v
FLAT_PARASITICS ?=
endif

FLAT_NETLIST_quadrant ?= $(call flat_netlist,$(if $(filter signoff,$(FLAT_STAGE)),$(FLAT_QUADRANT_RUN),quadrant))
FLAT_NETLIST_l1_cache ?= $(call flat_netlist,l1_cache)
FLAT_NETLIST_kalisz   ?= $(call flat_netlist,$(if $(filter signoff,$(FLAT_STAGE)),$(FLAT_TOP_RUN),kalisz))

# -----------------------------------------------------------------------------
# Issue select slack of both quadrant revisions
# -----------------------------------------------------------------------------
# At least 10% of the period at SS, on each sign-off's database and SPEF.
SELECT_MIN_PS ?= 125
SELECT_RUN = SELECT_LIBS=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM \
             SELECT_MIN_PS=$(SELECT_MIN_PS) SELECT_SDC=constraints/quadrant_func.sdc \
             openroad -no_init -no_splash -exit -threads 1 scripts/select_slack.tcl

check-select:
	mkdir -p $(CHECKS_OUT)/select
	status=0; \
	for level in quadrant quadrant_final; do \
	  SELECT_ODB=$(CHECKS_SIGNOFF)/$$level/layout/final.odb \
	  SELECT_SPEF=$(CHECKS_SIGNOFF)/$$level/parasitics/SS.spef \
	  $(SELECT_RUN) > $(CHECKS_OUT)/select/$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -n 1 $(CHECKS_OUT)/select/$$level.log)"; \
	done; \
	exit $$status

check-flat-final:
	$(MAKE) --no-print-directory check-flat CHECKS_OUT=$(CHECKS_OUT)/final \
	  FLAT_TOP_RUN=kalisz_final FLAT_QUADRANT_RUN=quadrant_final

# The final revision: its top and quadrant, on the final quadrant's views
measure-inputs-final:
	$(MAKE) --no-print-directory measure-inputs CHECKS_OUT=$(CHECKS_OUT)/final \
	  FLAT_TOP_RUN=kalisz_final FLAT_QUADRANT_RUN=quadrant_final \
	  FLAT_VIEW_QUADRANT=build/final/flow/quadrant/views/quadrant

# Slack at the top's inputs by input transition, and at the partitions'
# input pins inside the top, for the integration notes. The flat items of
# these sessions are not the check's, since its SDC has no driving cell, so
# only the tables count. The second session times the top on its
# partitions' views, as the top is built and its own view is written, so
# that the two sessions give the views' error at each input; the target
# fails where a view is more than 5 ps optimistic (compare_inputs.py).
FLAT_INPUTS_OUT   = $(CHECKS_OUT)/inputs
FLAT_VIEW_QUADRANT ?= $(CHECKS_FLOW)/quadrant/views/quadrant
FLAT_VIEW_LIBERTY = $(foreach corner,slow fast, \
                      --liberty $(corner) $(FLAT_VIEW_QUADRANT)_$(corner).lib \
                      --liberty $(corner) $(CHECKS_FLOW)/l1_cache/views/l1_cache_$(corner).lib)

measure-inputs:
	mkdir -p $(FLAT_INPUTS_OUT)
	sed '/^set_driving_cell /d' constraints/kalisz_func.sdc > $(FLAT_INPUTS_OUT)/kalisz_func.sdc
	-bash scripts/flat_timing.sh --out $(FLAT_INPUTS_OUT) --threads $(CHECKS_THREADS) \
	  --sdc $(FLAT_INPUTS_OUT)/kalisz_func.sdc \
	  --extra scripts/input_transition.tcl --extra scripts/partition_pins.tcl \
	  --extra scripts/port_clock.tcl \
	  --netlist $(FLAT_NETLIST_kalisz) --netlist $(FLAT_NETLIST_quadrant) \
	  --netlist $(FLAT_NETLIST_l1_cache) \
	  $(addprefix --partition ,$(FLAT_QUADRANTS) u_l1) $(FLAT_PARASITICS) > $(FLAT_INPUTS_OUT)/flat.log
	-bash scripts/flat_timing.sh --out $(FLAT_INPUTS_OUT)/views --threads $(CHECKS_THREADS) \
	  --sdc $(FLAT_INPUTS_OUT)/kalisz_func.sdc \
	  --extra scripts/input_transition.tcl --extra scripts/partition_pins.tcl \
	  --netlist $(FLAT_NETLIST_kalisz) $(FLAT_VIEW_LIBERTY) \
	  --top-spef slow $(CHECKS_SIGNOFF)/$(FLAT_TOP_RUN)/parasitics/$(FLAT_SLOW_SPEF).spef \
	  --top-spef fast $(CHECKS_SIGNOFF)/$(FLAT_TOP_RUN)/parasitics/$(FLAT_FAST_SPEF).spef \
	  > $(FLAT_INPUTS_OUT)/views.log
	cat $(FLAT_INPUTS_OUT)/input_transition_slow.rpt $(FLAT_INPUTS_OUT)/input_transition_fast.rpt
	cat $(FLAT_INPUTS_OUT)/views/input_transition_slow.rpt $(FLAT_INPUTS_OUT)/views/input_transition_fast.rpt
	cat $(FLAT_INPUTS_OUT)/port_clock_slow.rpt $(FLAT_INPUTS_OUT)/port_clock_fast.rpt
	python3 scripts/compare_inputs.py $(FLAT_INPUTS_OUT) $(FLAT_INPUTS_OUT)/views \
	  | tee $(FLAT_INPUTS_OUT)/compare.txt; exit $${PIPESTATUS[0]}

check-flat:
	bash scripts/flat_timing.sh --out $(CHECKS_OUT)/flat --threads $(CHECKS_THREADS) \
	  --netlist $(FLAT_NETLIST_kalisz) --netlist $(FLAT_NETLIST_quadrant) \
	  --netlist $(FLAT_NETLIST_l1_cache) \
	  $(addprefix --partition ,$(FLAT_QUADRANTS) u_l1) $(FLAT_PARASITICS)

# -----------------------------------------------------------------------------
# APB reset of the registers that cross to the core clock
# -----------------------------------------------------------------------------
# Every pclk register whose value reaches a clk register must take presetn
# only through pclk registers, in function mode. The RTL is elaborated with
# the partitions as black boxes. RESETS_RTL=DIR checks another copy.
RESETS_RTL  ?= rtl
RESETS_LIBS  = $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/, \
                 fakeram7_64x28.lib fakeram_256x128.lib fakeregfile_64x64.lib)
RESETS_RUN   = python3 scripts/crossing_resets.py --source pclk --sink clk --reset presetn \
               --tie scan_mode=0

check-resets:
	$(RESETS_RUN) --top kalisz --blackbox quadrant --blackbox l1_cache \
	  $(addprefix --liberty ,$(RESETS_LIBS)) --out $(CHECKS_OUT)/resets \
	  $(RESETS_RTL)/kalisz_pkg.sv $(filter-out %/kalisz_pkg.sv,$(sort $(wildcard $(RESETS_RTL)/*.sv)))

# -----------------------------------------------------------------------------
# Bad cases, each of which must fail
# -----------------------------------------------------------------------------
# A case passes only when its check exits with 1 and prints every line of
# the case's .expect file, so that a crash or a failure for another reason
# is caught. $(1) log, $(2) expected lines, $(3) command
define expect_failure
	@mkdir -p $(dir $(1)); \
	$(3) > $(1) 2>&1; status=$$?; \
	cat $(1); \
	if [ $$status -ne 1 ]; then \
	  echo "test-checks: exit $$status for $(2), not a failed check"; exit 1; \
	fi; \
	while read -r pattern; do \
	  case $$pattern in ''|'#'*) continue ;; esac; \
	  if ! grep -Eq -- "$$pattern" $(1); then \
	    echo "test-checks: no line of $(1) matches $$pattern"; exit 1; \
	  fi; \
	done < $(2); \
	echo "test-checks: the check failed $(2) as it must"
endef

TARGETS_BAD = tests/cases/targets_bad
TARGETS_BAD_LEFS = $(addprefix --lef ,$(addprefix $(CHECKS_LEF)/,asap7_tech_1x_201209.lef \
                     asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x28.lef) \
                     $(TARGETS_BAD)/partitions.lef)

INPUTS_BAD = tests/cases/compare_inputs_bad

# The views' own checks (flow/scripts/view_constraints.tcl and
# view_outputs.tcl) on a small netlist with the kit's slow Liberty files
VIEWS_BAD = tests/cases/view_tables_bad
VIEWS_BAD_LIBERTY = $(shell $(MAKE) -s --no-print-directory -f flow/flow.mk LEVEL=quadrant CORNER=WC \
                      --eval 'print-liberty: ; @echo $$(LIB_FILES)' print-liberty)
VIEWS_BAD_RUN = VIEW_BAD_LIBERTY="$(VIEWS_BAD_LIBERTY)" VIEW_BAD_OUT=$(CHECKS_OUT)/bad/views_$(1) \
                VIEW_BAD_CASE=$(1) sta -no_init -no_splash -exit $(VIEWS_BAD)/view_tables.tcl
FLAT_BAD = tests/cases/flat_timing_bad
FLAT_BAD_RUN = bash scripts/flat_timing.sh --threads $(CHECKS_THREADS) --top flat_top \
               --sdc $(FLAT_BAD)/flat_top.sdc --netlist $(FLAT_BAD)/flat_top.v \
               --netlist $(FLAT_BAD)/flat_part.v --partition u_left --partition u_right
FLAT_BAD_SPEFS = $(foreach corner,slow fast,--top-spef $(corner) $(FLAT_BAD)/flat_top.spef \
                   --block-spef $(corner) u_left $(FLAT_BAD)/flat_part_short.spef \
                   --block-spef $(corner) u_right $(FLAT_BAD)/flat_part_long.spef)

FLAT_CUT_SPEFS = $(foreach corner,slow fast,--top-spef $(corner) $(FLAT_BAD)/flat_top_cut.spef \
                   --block-spef $(corner) u_left $(FLAT_BAD)/flat_part_short.spef \
                   --block-spef $(corner) u_right $(FLAT_BAD)/flat_part_short.spef)

RESETS_BAD = tests/cases/crossing_resets_bad

test-checks: test-targets test-flat test-inputs test-views test-resets

test-targets:
	$(call expect_failure,$(CHECKS_OUT)/bad/targets_values.log,$(TARGETS_BAD)/values.expect, \
	  $(TARGETS_RUN) --out $(CHECKS_OUT)/bad/targets_values $(TARGETS_BAD_LEFS) \
	    --quadrant-db $(TARGETS_BAD)/quadrant.def --quadrant-report $(TARGETS_BAD)/quadrant.json \
	    --l1_cache-db $(TARGETS_BAD)/l1_cache.def --l1_cache-report $(TARGETS_BAD)/l1_cache.json \
	    --kalisz-db $(TARGETS_BAD)/kalisz.def --kalisz-report $(TARGETS_BAD)/kalisz.json \
	    --bench-report $(TARGETS_BAD)/bench.json --crossings $(TARGETS_BAD)/crossings/tables)
	$(call expect_failure,$(CHECKS_OUT)/bad/targets_inputs.log,$(TARGETS_BAD)/inputs.expect, \
	  $(TARGETS_RUN) --out $(CHECKS_OUT)/bad/targets_inputs $(TARGETS_BAD_LEFS) \
	    --quadrant-db $(TARGETS_BAD)/quadrant.def --quadrant-report $(TARGETS_BAD)/quadrant.json \
	    --l1_cache-db $(TARGETS_BAD)/l1_cache.def --l1_cache-report $(TARGETS_BAD)/absent.json \
	    --kalisz-db $(TARGETS_BAD)/absent.odb --kalisz-report $(TARGETS_BAD)/kalisz.json \
	    --bench-report $(TARGETS_BAD)/broken.json --crossings $(TARGETS_BAD)/absent)
	$(call expect_failure,$(CHECKS_OUT)/bad/targets_crossings.log,$(TARGETS_BAD)/crossings.expect, \
	  $(TARGETS_RUN) --out $(CHECKS_OUT)/bad/targets_crossings $(TARGETS_BAD_LEFS) \
	    --quadrant-db $(TARGETS_BAD)/quadrant.def \
	    --quadrant-report $(TARGETS_BAD)/crossings/quadrant/report.json \
	    --l1_cache-db $(TARGETS_BAD)/l1_cache.def \
	    --l1_cache-report $(TARGETS_BAD)/crossings/l1_cache/report.json \
	    --kalisz-db $(TARGETS_BAD)/kalisz.def \
	    --kalisz-report $(TARGETS_BAD)/crossings/kalisz/report.json \
	    --bench-report $(TARGETS_BAD)/bench.json --crossings $(TARGETS_BAD)/crossings/tables)

test-flat:
	$(call expect_failure,$(CHECKS_OUT)/bad/flat_values.log,$(FLAT_BAD)/values.expect, \
	  $(FLAT_BAD_RUN) --out $(CHECKS_OUT)/bad/flat_values $(FLAT_BAD_SPEFS))
	$(call expect_failure,$(CHECKS_OUT)/bad/flat_inputs.log,$(FLAT_BAD)/inputs.expect, \
	  $(FLAT_BAD_RUN) --out $(CHECKS_OUT)/bad/flat_inputs $(FLAT_BAD_SPEFS) \
	    --block-spef slow u_left $(FLAT_BAD)/absent.spef)
	$(call expect_failure,$(CHECKS_OUT)/bad/flat_parasitics.log,$(FLAT_BAD)/parasitics.expect, \
	  $(FLAT_BAD_RUN) --out $(CHECKS_OUT)/bad/flat_parasitics $(FLAT_CUT_SPEFS))
	$(call expect_failure,$(CHECKS_OUT)/bad/flat_coupling.log,$(FLAT_BAD)/coupling.expect, \
	  $(FLAT_BAD_RUN) --out $(CHECKS_OUT)/bad/flat_coupling $(FLAT_BAD_SPEFS) \
	    --block-spef slow u_left $(FLAT_BAD)/flat_part_coupling.spef)

test-views:
	@mkdir -p $(CHECKS_OUT)/bad
	$(call VIEWS_BAD_RUN,good) > $(CHECKS_OUT)/bad/views_good.log 2>&1 && \
	  grep -q '^view_tables: both checks passed on the good case' $(CHECKS_OUT)/bad/views_good.log || \
	  { cat $(CHECKS_OUT)/bad/views_good.log; echo "test-views: the good case failed"; exit 1; }
	@echo "test-views: both checks passed the good case"
	$(call expect_failure,$(CHECKS_OUT)/bad/views_constraints.log,$(VIEWS_BAD)/constraints.expect, \
	  $(call VIEWS_BAD_RUN,constraints))
	$(call expect_failure,$(CHECKS_OUT)/bad/views_outputs.log,$(VIEWS_BAD)/outputs.expect, \
	  $(call VIEWS_BAD_RUN,outputs))

# The block's own RTL must pass before the bad case is run.
test-resets: check-resets
	$(call expect_failure,$(CHECKS_OUT)/bad/resets.log,$(RESETS_BAD)/values.expect, \
	  $(RESETS_RUN) --top bridge --out $(CHECKS_OUT)/bad/resets $(RESETS_BAD)/bridge.sv)

test-inputs:
	$(call expect_failure,$(CHECKS_OUT)/bad/inputs_values.log,$(INPUTS_BAD)/values.expect, \
	  python3 scripts/compare_inputs.py $(INPUTS_BAD)/flat $(INPUTS_BAD)/views)
	$(call expect_failure,$(CHECKS_OUT)/bad/inputs_tables.log,$(INPUTS_BAD)/inputs.expect, \
	  python3 scripts/compare_inputs.py $(INPUTS_BAD)/partial $(INPUTS_BAD)/views)
