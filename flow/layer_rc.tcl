# ============================================================================
# layer_rc.tcl : wire parasitics for estimates at every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 and above, mostly M5 at 19 ohm/um. The stock value makes every tree
# far longer than it turns out once extracted.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the supply
# analysis of the final report. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
