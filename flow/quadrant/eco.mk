# =============================================================================
# eco.mk  Settings of the quadrant extracted-wire repair
# =============================================================================
# Sign-off times iss_grant from the clock tree's mean arrival (175.5 ps at
# SS), against an iss_want register whose clock comes 29 ps earlier. After
# the repair had closed the path in the flow's timing, run q24 missed it by
# 9.8 ps at SS in sign-off (slack setup/func/SS, iss_grant to
# u_arbiter.iss_want[0]). The repair times iss_grant 25 ps later than its
# budget.
export ECO_INPUT_MARGIN = iss_grant 25
