# ============================================================================
# same_cycle_read.sed : a read accepted with the release protects nothing
# ============================================================================

s/ *|| (req_valid && req_ready && (req_slot == rel_slot))//
