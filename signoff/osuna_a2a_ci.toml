# ============================================================================
# osuna_a2a_ci.toml : top-level mutants of the changed units, for CI
# ============================================================================

# CI draws the top's mutants only in the units changed since release 1.1 and
# in the top, which cannot be kept. The full sign-off draws them in every
# module.
include = "signoff/osuna_a2a.toml"

[[mutants.keep]]
module = "a2a_clk_mux"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_cmd_decoder"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_hdr_table"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_mm_reader"
reason = "only the acceptance registers are brought out to the release hold since release 1.1"

[[mutants.keep]]
module = "a2a_port"
reason = "the partition's mutants are drawn in its own run"

[[mutants.keep]]
module = "a2a_rcv_window"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_reset_sync"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_snd_window"
reason = "unchanged since release 1.1"
