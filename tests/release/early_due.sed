# ============================================================================
# early_due.sed : due releases take effect one cycle early
# ============================================================================

s/slot_bit(due_new_q, due_new_slot_q)/slot_bit(due_new, head_slot)/
