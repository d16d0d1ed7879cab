# ============================================================================
# route_post.tcl : laypnr repair rounds on extracted parasitics
# ============================================================================

# Each round repairs setup and hold, routes the changed nets, extracts
# again and is undone if it loses. HOLD_SLACK_MARGIN is gone by this stage,
# so the level passes its margin as ROUTED_HOLD_MARGIN. Every net is priced
# exactly: the quick pricing read the core-side inputs 5 ps better than the
# final extraction did. Hold repair keeps 3 ps of setup in hand, which the
# final extraction can take back at those inputs, and pads only the ends
# that miss the margin.
repair_routed_timing -rounds 3 -setup_margin 3 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
