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

# LVT first: it gives the flops, clock buffers, taps and fillers.
export ASAP7_USE_VT    = LVT RVT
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
#   core area = A x 1.2 / 0.62, with 1.2 for the growth from the scan netlist
#   to the routed layout and 0.62 the routed utilization.
# At EB_DEPTH = 12 the netlist has 4,299 um2 of cells, 8,403 of them DFFHQN,
# and the swap adds 8,403 x 0.0729 = 613 um2, so A = 4,912 um2 and the core
# needs 9,507 um2: 137.9 x 69.0 um at 1:2.
# The die is 138.672 x 70.200 um, a multiple of 0.432 um wide so that the
# pins stay on the top's M5 tracks when the partition is placed there. The
# core keeps 0.540 um of it on each side for the pins: 137.592 x 69.120 um,
# 9,510 um2.
export DIE_AREA        = 0 0 138.672 70.200
export CORE_AREA       = 0.540 0.540 138.132 69.660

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

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

export ABSTRACT_SOURCE ?= 3_place
