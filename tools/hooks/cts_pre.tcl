# ============================================================================
# cts_pre.tcl : laypnr options of the clock tree builder
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. The limit includes its own reserve for routing.
append ::env(CTS_ARGS) " -max_skew $::env(CLOCK_SKEW_BUDGET)"
