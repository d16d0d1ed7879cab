# ============================================================================
# osuna_a2a_eco1.toml : sign-off of the release 1.2 top
# ============================================================================

include = "signoff/osuna_a2a.limits.toml"
design  = "designs/osuna_a2a_eco1.json"

[files]
synth = "build/osuna_a2a_eco1/synth/synth.v"
def   = "build/osuna_a2a_eco1/final.def"
gds   = "build/osuna_a2a_eco1/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/osuna_a2a.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/osuna_a2a.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "a2a_port"
lef  = "build/a2a_port/abstract/a2a_port.lef"
gds  = "build/a2a_port/final.gds"
lib  = { slow = "build/a2a_port/abstract/a2a_port_slow.lib", typical = "build/a2a_port/abstract/a2a_port_typical.lib", fast = "build/a2a_port/abstract/a2a_port_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits 59 to 42 of a command are unused, and the interface specification says that they are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The top's logic runs on core_clk alone. The crossings between the lane,
# transmit and core clocks lie inside the partitions and are signed off there.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.meta_q"]
reason = "raw core reset into its reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rx_rst_n_*", "tx_rst_n_*"]
reason = "raw lane and transmit resets, wired to the reset synchronizers inside the partitions"

# ----------------------------------------------------------------------------
# ECO on release 1.1's routed top
# ----------------------------------------------------------------------------

# Release 1.2 adds the release hold to the routed top of release 1.1. Ports,
# pins, outline, every start cell's place and the clock tree stay as they
# were. The new cells are named for what they are: the hold's own gates and
# flops (u_rel_hold.*), the buffers and inverters that repair put on its
# nets (u_rel_hold_repair.*), and hold buffers on release 1.1's paths that
# the hold's clock loads pushed under the ECO's hold target
# (eco_hold_fix*). Of these only the hold's flops change a kept item, the
# clock tree, so only they are excepted: an except pattern that matches no
# change fails the check.
[frozen]
start  = "build/osuna_a2a/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rel_hold.*"]
reason = "the release hold of release 1.2 is added by ECO, and its 109 scan flops join the core clock tree"

# Targets of the ECO, from the patch: about 400 gates and 103 flops with
# their buffers, no start cell moved, and the rerouted nets those cells and
# their neighbours need
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
