# ============================================================================
# tools.mk : tool paths, synthesis and equivalence recipes
# ============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
SIMULATOR ?= poppy

# The router takes OpenROAD's command line, so the open flow runs on it.
ROUTER    ?= /usr/local/bin/laypnr

# Options of the router's own, which the flow's hooks source from here
ROUTER_HOOKS      := $(TOOLS_DIR)/hooks
ROUTER_HOOK_FILES := $(wildcard $(ROUTER_HOOKS)/*.tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SOURCES,SDC,PARAMETERS,BLACKBOXES,MACRO_LIBS,MACRO_LEFS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_MACRO_LIBS='$(7)' SYNTH_MACRO_LEFS='$(8)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(NUM_CORES)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	$(GATESYN) --run-record $(2)/synth_record.json $(TOOLS_DIR)/synth.tcl \
	  > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(2)/synth.log || true
endef

SYNTH_VT     ?= LVT RVT
SYNTH_EFFORT ?= high

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call prove_equal,TOP,WORK_DIR,SOURCES,NETLIST,STAGES,CLOCKS,CONSTANTS,MACRO_LIBS,REMOVED_OUTPUTS)
# CONSTANTS is a YAML map body (scan_en: 0). REMOVED_OUTPUTS are taken off
# the reference and off a copy of the netlist.
define prove_equal
	EQ_TOP='$(1)' EQ_WORK='$(2)' EQ_SOURCES='$(3)' EQ_NETLIST='$(4)' \
	EQ_STAGES='$(5)' EQ_CLOCKS='$(6)' EQ_CONSTANTS='$(7)' \
	EQ_MACRO_LIBS='$(8)' EQ_REMOVED_OUTPUTS='$(9)' EQ_THREADS='$(NUM_CORES)' \
	SYNTH_VT='$(SYNTH_VT)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' \
	bash $(TOOLS_DIR)/eqcheck/run.sh
endef

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for command in $(GATESYN) $(EQCHECK) $(ROUTER); do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done
