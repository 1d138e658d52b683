# =============================================================================
# swap.tcl  Base top's routed database under new partition views
# =============================================================================
# The final revision's top is the base top with the final quadrant's views.
# Outline and pins of the quadrant are unchanged, so the base top's routed
# layout stands as this revision's route stage, timed with the new
# Liberty, and the repair stages that follow fix what moved. The layout is
# read from the base's DEF under the final abstracts, because a database
# keeps the abstract that it was built with.
source $::env(FLOW_SCRIPTS)/common.tcl

set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_libraries
read_def $::env(ECO_BASE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_routed route
report_stage route
