# ============================================================================
# xcheck.mk : Poppy four-state run of the control outputs after reset
# ============================================================================

XCHECK_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIMULATOR     ?= poppy
PYTHON        ?= python3
PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
XCHECK_OUT    ?= $(XCHECK_ROOT)/build/osuna_a2a/own/xcheck
XCHECK_SEED   ?= 1
XCHECK_RTL    ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_ROOT)/designs/osuna_a2a.json)

# Top netlist first, then the partition's
XCHECK_NETLISTS ?=

# The bench counts in ps, and the RTL sets no timescale of its own
XCHECK_SIM = $(SIMULATOR) sim --timescale 1ps/1fs --threads 4 --build-threads 4 \
  --top xcheck_tb --seed $(XCHECK_SEED)

.PHONY: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(XCHECK_OUT)
	cd $(XCHECK_ROOT) && $(XCHECK_SIM) $(XCHECK_RTL) rtl/macros/fakeram_256x128.sv \
	  tests/xcheck/xcheck_tb.sv > $(XCHECK_OUT)/rtl.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) xcheck|^xcheck: ' $(XCHECK_OUT)/rtl.log \
	  || tail -20 $(XCHECK_OUT)/rtl.log; exit $$status

# The gate-level run has no timing, and the kit's models start every flop at
# X. They come last, because their timescale would otherwise hold for the
# bench.
xcheck-netlist:
	@test -n '$(XCHECK_NETLISTS)' || { echo "FAIL xcheck netlist: no netlist given (XCHECK_NETLISTS)"; exit 1; }
	mkdir -p $(XCHECK_OUT)
	$(PYTHON) $(XCHECK_ROOT)/tests/xcheck/cell_models.py --platform $(PLATFORM_DIR) \
	  --output $(XCHECK_OUT)/asap7_cells.v
	cd $(XCHECK_ROOT) && $(XCHECK_SIM) -nospecify tests/xcheck/xcheck_tb.sv \
	  rtl/macros/fakeram_256x128.sv $(XCHECK_NETLISTS) $(XCHECK_OUT)/asap7_cells.v \
	  > $(XCHECK_OUT)/netlist.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) xcheck|^xcheck: ' $(XCHECK_OUT)/netlist.log \
	  || tail -20 $(XCHECK_OUT)/netlist.log; exit $$status
