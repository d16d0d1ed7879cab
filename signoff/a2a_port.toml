# ============================================================================
# a2a_port.toml : link-port partition sign-off configuration
# ============================================================================

include = "signoff/a2a_port.limits.toml"
design  = "designs/a2a_port.json"

[files]
synth = "build/a2a_port/synth/synth.v"
def   = "build/a2a_port/final.def"
gds   = "build/a2a_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/a2a_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/a2a_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Lane ports take the top's budgets. The core side leaves 200 ps of the
# 943 ps cycle inside the partition, 743 ps outside.
[[timing.port]]
name     = "rx_data*"
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "tx_data*"
modes     = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.743]
output_ns = [0.0, 0.743]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

# The bench runs the whole top, so the window banks need their model here
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_lane_0.wr_gray", "u_rx_lane_1.wr_gray"]
to     = ["u_rx_align.u_sync_0.meta_q", "u_rx_align.u_sync_1.meta_q"]
reason = "lane write pointers in Gray code, one bit changes per write"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_lane_0.entry_q", "u_rx_lane_1.entry_q"]
reason = "elastic buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.wr_gray_q"]
to     = ["u_tx_fifo.u_wr_gray_sync.meta_q"]
reason = "transmit FIFO write pointer in Gray code"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.entry_q"]
reason = "transmit FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.rd_gray_q"]
to     = ["u_tx_fifo.u_rd_gray_sync.meta_q"]
reason = "transmit FIFO read pointer in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_ctrl.fill_toggle"]
to     = ["u_tx_lane.u_fill_toggle_sync.meta_q"]
reason = "filler-word toggle, one change per field update"

[[crossing]]
scheme = "qualified"
from   = ["u_link_ctrl.fill_type", "u_link_ctrl.fill_ack", "u_link_ctrl.fill_credit", "u_link_ctrl.fill_nack", "u_link_ctrl.fill_renumber", "u_link_ctrl.fill_check"]
reason = "filler-word fields, held for eight core cycles after each toggle and taken on a toggle change"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_lane.header_toggle"]
to     = ["u_link_ctrl.u_header_toggle_sync.meta_q"]
reason = "header toggle, one change per header sent to the lanes"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_lane.header_seq"]
reason = "sequence number of the last header sent, held for at least ten transmit cycles after each toggle and taken on a toggle change"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n_0", "rx_rst_n_1", "tx_rst_n", "core_rst_q"]
reason = "raw lane and transmit resets, and the registered core reset, into the reset synchronizers"
