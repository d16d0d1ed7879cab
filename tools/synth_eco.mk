# ============================================================================
# synth_eco.mk : gatesyn recipe for a unit added by an ECO
# ============================================================================

UNIT_SYNTH_TOOL_FILES := tools/synth_eco.tcl tools/synth_eco.mk

# Hooks of the router's steps in the ECO alone
ECO_HOOKS      := $(TOOLS_DIR)/eco_hooks
ECO_HOOK_FILES := $(wildcard $(ECO_HOOKS)/*.tcl)

# Wire load in fF for each sink of a net of the unit, as measured in place
UNIT_WIRE_PER_SINK ?= 0.7

# $(call synthesize_unit,TOP,OUT_DIR,SOURCES,SDC)
define synthesize_unit
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_THREADS='$(NUM_CORES)' PLATFORM_DIR='$(PLATFORM_DIR)' UNIT_WIRE_PER_SINK='$(UNIT_WIRE_PER_SINK)' \
	$(GATESYN) --run-record $(2)/synth_record.json $(TOOLS_DIR)/synth_eco.tcl \
	  > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(2)/synth.log || true
endef
