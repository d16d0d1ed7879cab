# ============================================================================
# osuna_a2a_eco1_ci.toml : release 1.2 top, mutants of the changed logic
# ============================================================================

# Continuous integration draws mutants only in the logic that release 1.2
# changes and in the top, which cannot be kept. Every other module is
# simulated as written, since its mutants were drawn and caught on release
# 1.1's RTL, which is unchanged.
include = "signoff/osuna_a2a_eco1.toml"

[[mutants.keep]]
module = "a2a_chunker"
reason = "unchanged since release 1.1"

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
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_port"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_rcv_window"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_reset_sync"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "a2a_snd_window"
reason = "unchanged since release 1.1"
