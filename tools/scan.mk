# ============================================================================
# scan.mk : Poppy recipe of the scan shift test
# ============================================================================

SCAN_TEST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tests/scan)

# The kit's cell models carry specify blocks for another simulator, so paths
# and checks are off: the test is of connections, not of timing.
SCAN_SIM_OPTIONS ?= -nospecify --timescale 1ns/1ps --threads 4 --seed 1

# $(call scan_shift,WORK_DIR,CHAIN_REPORT,NETLISTS,MODELS,PREPARE_OPTIONS)
# NETLISTS starts with the level's own; PREPARE_OPTIONS can add
# --partition-report FILE for the top and --cut CHAIN for the negative test.
define scan_shift
	$(PYTHON) $(SCAN_TEST_DIR)/scan_shift.py prepare --work $(1) --platform $(PLATFORM_DIR) \
	  --report $(2) $(addprefix --netlist ,$(3)) $(addprefix --source ,$(4)) $(5)
	cd $(1) && { status=0; $(SIMULATOR) sim -f run.f --top scan_shift_tb $(SCAN_SIM_OPTIONS) \
	  > sim.log 2>&1 || status=$$?; echo $$status > sim.status; }
	$(PYTHON) $(SCAN_TEST_DIR)/scan_shift.py judge --work $(1)
endef
