# =============================================================================
# eco.mk  Settings of the kalisz extracted-wire repair
# =============================================================================
# As on the L1, only the nets that the repair touched are routed again, so
# that the clock trunk and tree keep the wires that the hold repair timed.
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 10
export ECO_REROUTE     = incremental
export ECO_ROUNDS      = 2

# Flat timing of run k23 missed setup at SS by 14.2 ps from l2req_ready into
# the L1's request queue, where the top's own timing through the L1's view
# gave +78.2 ps. The view's setup arc at u_l1/l2req_ready is 96.7 ps against
# 125 ps for the L1 timed alone, and the top's long wire slows the edge at the
# L1's first buffer by 38 ps, which the view does not show. The repair
# therefore times that input 100 ps later than its budget, so that it speeds
# up the top's part of the path.
export ECO_INPUT_MARGIN = l2req_ready 100
