# ============================================================================
# Makefile : Osuna-A2A synthesis, layout flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT         := $(CURDIR)
BUILD        := $(ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
SIGNOFF      ?= signoff

# A fixed thread count keeps placement and repair repeatable run to run.
NUM_CORES    ?= 4

# DFFHQx4 has no scan twin. The xp and x1p sizes are the platform's own bar,
# because their pins crowd the tracks.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp is named after a hash of the files and settings it was built from.
content_key = $(shell { echo '$(2)'; echo '$(sort $(1))'; cat $(sort $(1)); } 2>/dev/null | sha256sum | cut -c1-16)

# Synthesis reads a copy of the sources, which the equivalence check then
# proves against, so that an edit during a run cannot part the two.
snapshot = $(addprefix $(BUILD)/$(1)/synth/rtl/,$(notdir $($(1)_SOURCES)))

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk
PLACE_FILES      := flow/check_place.tcl flow/report_timing.tcl flow/export_place.tcl

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

a2a_port_SOURCES    := $(call design_files,a2a_port)
a2a_port_SDC        := constraints/a2a_port.func.sdc
a2a_port_PARAMETERS := $(if $(EB_DEPTH),EB_DEPTH=$(EB_DEPTH))
a2a_port_BLACKBOXES :=
a2a_port_MACRO_LIBS :=
a2a_port_MACRO_LEFS :=
a2a_port_CLOCKS     := core_clk rx_clk_0 rx_clk_1 tx_clk scan_clk

FAKERAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
FAKERAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The partitions stay black boxes in the top's synthesis: their ports are
# registered on both sides, and their views come from their own layout.
osuna_a2a_SOURCES    := $(call design_files,osuna_a2a)
osuna_a2a_SDC        := constraints/osuna_a2a.func.sdc
osuna_a2a_PARAMETERS :=
osuna_a2a_BLACKBOXES := a2a_port
osuna_a2a_MACRO_LIBS := $(FAKERAM_LIB)
osuna_a2a_MACRO_LEFS := $(FAKERAM_LEF)

# $(call orfs,LEVEL) runs the open flow's make on the level's settings
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(ROUTER) 'DONT_USE_CELLS=$(DONT_USE)'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synth_rules
$(1)_SYNTH_KEY   := $$(call content_key,$$($(1)_SOURCES) $$($(1)_SDC) $(SYNTH_TOOL_FILES),$$($(1)_PARAMETERS) $(DONT_USE) $(SYNTH_VT) $(SYNTH_EFFORT))
$(1)_SYNTH_STAMP := $(BUILD)/$(1)/stamps/synth-$$($(1)_SYNTH_KEY)

.PHONY: synth-$(1)
synth-$(1): $$($(1)_SYNTH_STAMP)

$$($(1)_SYNTH_STAMP):
	@test -n '$$($(1)_SOURCES)' || { echo "designs/$(1).json lists no sources"; exit 1; }
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth/rtl
	cp $$($(1)_SOURCES) $(BUILD)/$(1)/synth/rtl/
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$$(call snapshot,$(1)),$(ROOT)/$$($(1)_SDC),$$($(1)_PARAMETERS),$$($(1)_BLACKBOXES),$$($(1)_MACRO_LIBS),$$($(1)_MACRO_LEFS))
	mkdir -p $$(@D) && rm -f $$(@D)/synth-* && touch $$@
endef

$(eval $(call synth_rules,a2a_port))
$(eval $(call synth_rules,osuna_a2a))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

define layout_rules
$(1)_FLOOR_KEY   := $$(call content_key,$$(wildcard flow/$(1)/*),$$($(1)_SYNTH_KEY) $(2) $(DONT_USE))
$(1)_FLOOR_STAMP := $(BUILD)/$(1)/stamps/floorplan-$$($(1)_FLOOR_KEY)
$(1)_PLACE_KEY   := $$(call content_key,$(PLACE_FILES),$$($(1)_FLOOR_KEY))
$(1)_PLACE_STAMP := $(BUILD)/$(1)/stamps/place-$$($(1)_PLACE_KEY)

.PHONY: floorplan-$(1) place-$(1) check-place-$(1)
floorplan-$(1): $$($(1)_FLOOR_STAMP)
place-$(1): check-place-$(1)

$$($(1)_FLOOR_STAMP): | $$($(1)_SYNTH_STAMP) $(3)
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(BUILD)/$(1)/results
	cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/results/1_2_yosys.v
	cp $(ROOT)/$$($(1)_SDC) $(BUILD)/$(1)/results/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan
	mkdir -p $$(@D) && rm -f $$(@D)/floorplan-* $$(@D)/place-* && touch $$@

$$($(1)_PLACE_STAMP): | $$($(1)_FLOOR_STAMP)
	$$(call orfs,$(1)) do-place
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/export_place.tcl RUN_LOG_NAME_STEM=3_6_export
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_7_timing
	rm -f $$(@D)/place-* && touch $$@

check-place-$(1): $$($(1)_PLACE_STAMP)
	rm -f $(BUILD)/$(1)/reports/place_checks.txt
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_8_checks > /dev/null \
	  || { cat $(BUILD)/$(1)/reports/place_checks.txt || tail -20 $(BUILD)/$(1)/logs/3_8_checks.log; exit 1; }
	cat $(BUILD)/$(1)/reports/place_checks.txt $(BUILD)/$(1)/reports/place_timing.txt
endef

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# The top is placed against views of the placed partition until the routed
# one exists. Each corner's timing view is written in a session of its own.
ABSTRACT_DIR := $(BUILD)/a2a_port/abstract

$(eval $(call layout_rules,a2a_port,,))

ABSTRACT_KEY   := $(call content_key,flow/write_abstract.tcl,$(a2a_port_PLACE_KEY))
ABSTRACT_STAMP := $(BUILD)/a2a_port/stamps/abstract-$(ABSTRACT_KEY)

.PHONY: abstract-a2a_port
abstract-a2a_port: $(ABSTRACT_STAMP)

$(ABSTRACT_STAMP): | $(a2a_port_PLACE_STAMP)
	mkdir -p $(ABSTRACT_DIR)
	for corner in slow typical fast; do \
	  $(call orfs,a2a_port) run RUN_SCRIPT=$(ROOT)/flow/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(ABSTRACT_DIR); \
	done
	rm -f $(@D)/abstract-* && touch $@

$(eval $(call layout_rules,osuna_a2a,$(ABSTRACT_KEY),$(ABSTRACT_STAMP)))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: eqcheck-a2a_port
eqcheck-a2a_port: $(a2a_port_PLACE_STAMP)
	$(call prove_equal,a2a_port,$(BUILD)/a2a_port/equivalence,$(call snapshot,a2a_port),$(BUILD)/a2a_port/placed.v,$(BUILD)/a2a_port/synth/stages,$(a2a_port_CLOCKS),,)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The early run takes the placed DEF where the level has a current one, and
# else the synthesized netlist.
early_input = $(if $(wildcard $($(1)_PLACE_STAMP)),$(BUILD)/$(1)/placed.def,$(BUILD)/$(1)/synth/synth.v)

.PHONY: early early-a2a_port early-osuna_a2a bench-a2a_port bench-osuna_a2a
early: early-a2a_port early-osuna_a2a

early-a2a_port: place-a2a_port
	$(SIGNOFF) run signoff/a2a_port.toml --early $(call early_input,a2a_port)

early-osuna_a2a: synth-osuna_a2a abstract-a2a_port
	$(SIGNOFF) run signoff/osuna_a2a.toml --early $(call early_input,osuna_a2a)

bench-a2a_port bench-osuna_a2a: bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# No flow step inserts scan flops yet, so the check reports the chains as not
# checked instead of failing. Clear SCAN_PENDING once the chains are stitched.
SCAN_PENDING ?= --scan-pending

.PHONY: check-floorplan-a2a_port check-floorplan-osuna_a2a check-floorplan-test
check-floorplan-a2a_port check-floorplan-osuna_a2a: check-floorplan-%: place-%
	$(PYTHON) flow/check_floorplan.py --level $* --def $(BUILD)/$*/placed.def $(SCAN_PENDING)

# The check must reject a copy of the placed partition with one lane pin
# moved from the south edge to the north edge, and for that reason alone.
check-floorplan-test: place-a2a_port
	$(PYTHON) flow/check_floorplan.py --level a2a_port --def $(BUILD)/a2a_port/placed.def \
	  --move-pin 'rx_data_0[0]' --write $(BUILD)/a2a_port/moved_pin.def
	! $(PYTHON) flow/check_floorplan.py --level a2a_port --def $(BUILD)/a2a_port/moved_pin.def \
	  $(SCAN_PENDING) > $(BUILD)/a2a_port/moved_pin.txt
	grep -q '^FAIL  lane pins south, core pins north *rx_data_0\[0\] on the north$$' $(BUILD)/a2a_port/moved_pin.txt
	test $$(grep -c '^FAIL' $(BUILD)/a2a_port/moved_pin.txt) -eq 1
	@echo "The floorplan check rejects the moved pin rx_data_0[0]"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Steps after place-a2a_port need its layout, so they are counted as failed
# without a run when it fails.
CI_STEPS := bench-a2a_port bench-osuna_a2a place-a2a_port eqcheck-a2a_port \
            early check-floorplan-a2a_port check-floorplan-test
CI_AFTER_PLACE := eqcheck-a2a_port early check-floorplan-a2a_port check-floorplan-test

.PHONY: ci
ci:
	@passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if [ $$placed -eq 0 ] && [[ " $(CI_AFTER_PLACE) " == *" $$step "* ]]; then \
	    echo "FAIL $$step (not run: place-a2a_port failed)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	    [ $$step != place-a2a_port ] || placed=0; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean-a2a_port clean-osuna_a2a help
clean-a2a_port clean-osuna_a2a: clean-%:
	rm -rf $(BUILD)/$*

help:
	@echo "synth-LEVEL      synthesis (LEVEL = a2a_port or osuna_a2a)"
	@echo "floorplan-LEVEL  floorplan, macros, taps and power grid"
	@echo "place-LEVEL      placement and its checks"
	@echo "abstract-a2a_port  partition views for the top"
	@echo "eqcheck-a2a_port   placed partition netlist against the RTL"
	@echo "early            early sign-off of both levels"
	@echo "ci               what continuous integration runs"
