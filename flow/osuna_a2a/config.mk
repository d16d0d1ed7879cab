# ============================================================================
# config.mk : osuna_a2a layout settings
# ============================================================================

LEVEL_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = osuna_a2a
export DESIGN_NICKNAME = osuna_a2a
export PLATFORM        = asap7
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/osuna_a2a.func.sdc

# Views of the routed partition. The SRAM Liberty is typical only, and
# serves both corners under the SDC's derate. The SRAMs have no layout.
PARTITION_DIR   ?= $(PROJECT_ROOT)/build/a2a_port
PARTITION_VIEWS ?= $(PARTITION_DIR)/abstract
SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SLVT is loaded for the clock tree, whose 600 ps budget the LVT buffers
# miss across this die, and repair may use it on the longest paths.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/a2a_port_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/a2a_port_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_VIEWS)/a2a_port.lef
export ADDITIONAL_GDS  = $(PARTITION_DIR)/final.gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width: four partitions of 128.304 um and three channels of 8.640 um take
#   539.136 um. The die stays at 610 um, about 35 um on each side for the
#   west-edge logic and the pins, so that the SRAM channels keep 37 um.
# Height: a strip of 24 rows (6.48 um) above the core's edge holds the lane
#   port buffers. The partitions stand on it, from 8.640 to 72.900 um, then
#   come a crossbar band of 50 um, the SRAM row of 84 um and a north band of
#   about 62 um for the router pair queue, the matmul reader and the header
#   table: 272.16 um, a whole number of 2.16 um steps.
export DIE_AREA  = 0 0 610 272.160
export CORE_AREA = 1.080 2.160 608.920 271.080

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL         = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each lane port gets its buffer in the strip under its partition pin, and
# the other ports are buffered where they meet logic, both by the hook.
export DONT_BUFFER_PORTS      = 1
export PLACE_DENSITY          = 0.40

# Timing-driven placement weights nets by slack but keeps none of its own
# buffering, which had placed 11,453 buffers for slew, load and setup on
# ideal clocks together. The repair after placement then buffers for the
# slew and load limits alone (6,316 buffers), and setup is repaired
# against the tree.
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN      = 5

# Setup margin kept from the repair against the tree on. Sign-off read a
# 600 ps scan link between units 12 ps worse than the flow did (run t33,
# -6.0 ps against +6.7 ps), so long wires get the margin that the
# partition keeps.
export SETUP_SLACK_MARGIN     = 15
export PRE_DETAIL_PLACE_TCL   = $(LEVEL_DIR)/lane_buffers.tcl
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_L
export LANE_BUFFER_CELL       = BUFx2_ASAP7_75t_R
export PORT_CLOCK_BUFFER_CELL = BUFx12_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own flops are all on core_clk, dealt out over four chains. The
# partitions' chains pass straight through to the top's scan ports.
export SCAN_CHAINS           = core_clk core_clk core_clk core_clk
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# core_clk has at most 600 ps of insertion from the top pin, the partitions'
# own 350 included, and 100 ps of skew across the hierarchy. The long runs
# of this die are wire-bound, so the tree may use BUFx16f and BUFx24,
# which cut 38 ps of insertion at SS against BUFx12 alone. The partition
# views give the tree the latency behind each partition clock pin. The SRAM
# clock pins are hung on the register tree after it is built.
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/layer_rc.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
                                -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export CLOCK_SKEW_BUDGET      = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Repair against the tree mends setup alone. Hold is repaired on global
# routes and again on the extracted routing, once the wires that decide it
# are known: on placement estimates the repair padded thousands of ends
# that met hold after routing.
export CTS_REPAIR_ARGS        = -setup
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_pre.tcl
# Each SRAM clock pin gets a path of its own from the tree, SRAM_CLOCK_LEVELS
# buffers above its nearest leaf, with a repeater every SRAM_CLOCK_SPAN um.
export POST_CTS_TCL           = $(LEVEL_DIR)/sram_clocks.tcl
export SRAM_CLOCK_LEVELS      = 3
export SRAM_CLOCK_SPAN        = 75

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Repair on global routes and on the extracted routing sees the shift mode
# too. A repair round on the extracted routing closes what global-route
# estimates left, with the level's hold margin.
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/grt_pre.tcl
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/route_post.tcl
export ROUTED_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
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
