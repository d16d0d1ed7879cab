# ============================================================================
# config.mk : a2a_port layout settings
# ============================================================================

LEVEL_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = a2a_port
export DESIGN_NICKNAME = a2a_port
export PLATFORM        = asap7
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/a2a_port.func.sdc

# LVT first: it gives the flops, taps and fillers. SLVT is loaded for the
# clock tree, whose insertion counts into the top's 600 ps.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# Only the partition's views are written at the typical corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the scan netlist's cell area A (every DFFHQN swapped for the
# SDFH of its size):
#   core area = A x g / 0.62, with g the growth from the scan netlist to
#   the routed layout (cells and taps) and 0.62 the routed utilization.
# At EB_DEPTH = 8 the netlist has 4,001 um2 of cells and 7,885 DFFHQN, and
# the swap adds 575 um2, so A = 4,576 um2. Since hold is repaired only where
# the routed layout misses it, the partition grows by 1.087 (4,975 um2 of
# cells and taps, run p18), and the core needs 8,023 um2: 126.7 x 63.3 um
# at 2:1.
# The die is 128.304 x 64.260 um, a multiple of 0.432 um wide so that the
# pins stay on the top's M5 tracks when the partition is placed there. The
# core keeps 0.540 um of it on each side for the pins: 127.224 x 63.180 um
# (234 rows), 8,038 um2.
export DIE_AREA        = 0 0 128.304 64.260
export CORE_AREA       = 0.540 0.540 127.764 63.720

export FOOTPRINT_TCL   = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL     = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL         = $(LEVEL_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Hold margin inside the block, since flat timing at the top reads hold a
# few ps worse than the block alone does. The lane inputs have a window of
# about 100 ps at SS between their setup and their hold at FF against the
# clock pin, and the core-side inputs one of about 35 ps, so the setup
# margin is kept in hand from the first repair on.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 10

# Inputs under case analysis get their port buffer before legalization
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/port_buffers.tcl
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain k holds the flops of the k-th clock. Flops are swapped after the
# floorplan and stitched by location after global placement.
export SCAN_CHAINS           = core_clk rx_clk_0 rx_clk_1 tx_clk
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every domain has at most 350 ps of insertion from its pin and 80 ps of
# skew. Clock wires are estimated on M5, and the tree is of SLVT BUFx12:
# the LVT tree took 209 ps of core_clk's 600 ps from the top pin (run p14).
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/layer_rc.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL
export CLOCK_SKEW_BUDGET      = 80
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_post.tcl
export CTS_REPAIR_ARGS        = -setup

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Repair on global routes and on the extracted routing sees the shift mode
# too. A repair round on the extracted routing closes what global-route
# estimates left, with the level's hold margin.
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/grt_pre.tcl
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/route_post.tcl
export ROUTED_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)

# Ends still under 3 ps of hold get one BUFx2 (25 ps at SS) where setup has
# room for it
export HOLD_ECO_BUFFER        = BUFx2_ASAP7_75t_R
export HOLD_ECO_SETUP_ROOM    = 28
export HOLD_ECO_TARGET        = 3

# The constraints hold clock-path slew to 73 ps at SS. Drivers of clock nets
# over 68 ps on the extracted routing get larger buffers, which keeps 5 ps
# for the change in extraction once the moved nets are routed again.
export CLOCK_SLEW_ECO_TARGET  = 68
export CLOCK_SLEW_ECO_ROUNDS  = 4

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

export ABSTRACT_SOURCE ?= 6_final

# The lane and transmit clocks' arcs count from their mean register arrival
export VIEW_MEAN_CLOCKS = rx_clk_0 rx_clk_1 tx_clk
