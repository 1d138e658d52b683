# =============================================================================
# swap.tcl  Base top's routed database under new partition views
# =============================================================================
# The final revision's top is the base top with the final quadrant's views.
# Outline and pins of the quadrant are unchanged, so the base top's routed
# database stands as this revision's route stage, timed with the new
# Liberty, and the repair stages that follow fix what moved.
source $::env(FLOW_SCRIPTS)/common.tcl

set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_db $::env(ECO_BASE)
read_timing_libraries
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_routed route
report_stage route
