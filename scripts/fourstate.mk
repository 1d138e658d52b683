# =============================================================================
# fourstate.mk  Four-state reset simulation targets
# =============================================================================
FOURSTATE_OUT ?= build/fourstate
FOURSTATE_BAD := tests/cases/fourstate_bad/apb_pslverr_no_reset.patch

.PHONY: fourstate test-fourstate

fourstate:
	bash scripts/fourstate.sh --out $(FOURSTATE_OUT)

# The bad case leaves apb_pslverr without a reset value. It passes only when
# the check fails by simulation, naming that port in both runs, and not when
# the patch or the compile fails.
test-fourstate:
	@bash scripts/fourstate.sh --out $(FOURSTATE_OUT)/bad --patch $(FOURSTATE_BAD); \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "test-fourstate: exit $$status, the check did not run to a failure"; exit 1; \
	fi; \
	for log in $(FOURSTATE_OUT)/bad/rtl/sim_x.log $(FOURSTATE_OUT)/bad/rtl/sim_random.log; do \
	  if ! grep -q 'FOURSTATE X .* after reset  apb_pslverr is unknown' $$log; then \
	    echo "test-fourstate: $$log does not name apb_pslverr"; exit 1; \
	  fi; \
	done; \
	echo "test-fourstate: the check failed the bad case, as it must"
