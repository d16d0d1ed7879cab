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

# Views of the placed partition until its routed views exist. The SRAM
# Liberty is typical only, and serves both corners under the SDC's derate.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/a2a_port/abstract
SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ASAP7_USE_VT    = LVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/a2a_port_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/a2a_port_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_VIEWS)/a2a_port.lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width: four partitions of 138.672 um and three channels of 8.640 um take
#   580.608 um. About 14.7 um on each side for the west-edge logic and the
#   pins make a die of 610 um.
# Height: the partitions stand from 1.080 to 71.280 um, then come a crossbar
#   band of 50 um, the SRAM row of 84 um and a north band of about 58 um for
#   the router pair queue, the matmul reader and the header table: 265 um.
# The core starts 2.160 um above the partition row, which holds no cells.
export DIE_AREA  = 0 0 610 265
export CORE_AREA = 1.080 73.440 608.920 263.920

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

# Lane ports go straight to partition pins through nets that the pin script
# keeps untouched, and the other ports are buffered by repair where needed.
export DONT_BUFFER_PORTS      = 1
export PLACE_DENSITY          = 0.40
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
