# ============================================================================
# eco.mk : release 1.2 as an ECO on the routed top of release 1.1
# ============================================================================

include $(ROOT)/tools/synth_eco.mk

ECO_DIR   := flow/eco1

# Slew limit in ps of the ECO's repair alone, or none for the library's,
# and the percent of area that the repair may spend on 1 % of period
ECO_REPAIR_SLEW     ?= none
ECO_AREA_PER_PERIOD ?= 20
ECO_START := $(BUILD)/osuna_a2a
ECO_UNIT  := $(ECO_BUILD)/unit

# $(call eco_run,SCRIPT,LOG_STEM[,SETTINGS]) runs one script in the ECO's
# folder with the top's layout settings
eco_run = $(call orfs_at,osuna_a2a,$(ECO_BUILD)) run RUN_SCRIPT=$(ROOT)/$(ECO_DIR)/$(1) \
    RUN_LOG_NAME_STEM=$(2) ECO_START_DIR=$(ECO_START) ECO_NETLIST=$(ECO_UNIT)/synth.v \
    ECO_REPAIR_SLEW=$(ECO_REPAIR_SLEW) ECO_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD) ECO_HOOKS=$(ECO_HOOKS) \
    $(3) > /dev/null \
  || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

ECO_UNIT_FILES  := $(ECO_DIR)/rel_hold_eco.sv $(ECO_DIR)/rel_hold_eco.sdc $(UNIT_SYNTH_TOOL_FILES)
ECO_EDIT_FILES  := $(addprefix $(ECO_DIR)/,eco_util.tcl eco_start.tcl eco_netlist.tcl eco_scan.tcl eco_place.tcl)
ECO_ROUTE_FILES := $(ECO_DIR)/eco_route.tcl flow/modes.tcl flow/osuna_a2a/config.mk $(ROUTER_HOOK_FILES) $(ECO_HOOK_FILES)
ECO_FINAL_FILES := flow/report_layout.tcl
ECO_FIGURE_FILES := $(ECO_DIR)/eco_figures.tcl $(ECO_DIR)/eco_summary.py

ECO_UNIT_KEY     := $(call content_key,$(ECO_UNIT_FILES),$(ECO_RTL_KEY) $(DONT_USE) $(SYNTH_VT) $(SYNTH_EFFORT) $(UNIT_WIRE_PER_SINK))
ECO_UNIT_STAMP   := $(ECO_BUILD)/stamps/unit-$(ECO_UNIT_KEY)
ECO_EDIT_KEY     := $(call content_key,$(ECO_EDIT_FILES),$(ECO_UNIT_KEY) $(osuna_a2a_FINAL_KEY))
ECO_EDIT_STAMP   := $(ECO_BUILD)/stamps/edit-$(ECO_EDIT_KEY)
ECO_ROUTE_KEY    := $(call content_key,$(ECO_ROUTE_FILES),$(ECO_EDIT_KEY) $(ECO_REPAIR_SLEW) $(ECO_AREA_PER_PERIOD))
ECO_ROUTE_STAMP  := $(ECO_BUILD)/stamps/route-$(ECO_ROUTE_KEY)
ECO_FINAL_KEY    := $(call content_key,$(ECO_FINAL_FILES),$(ECO_ROUTE_KEY))
ECO_FINAL_STAMP  := $(ECO_BUILD)/stamps/final-$(ECO_FINAL_KEY)
ECO_GDS_KEY      := $(shell echo '$(ECO_FINAL_KEY) $(osuna_a2a_GDS_KEY)' | sha256sum | cut -c1-16)
ECO_GDS_STAMP    := $(ECO_BUILD)/stamps/gds-$(ECO_GDS_KEY)
ECO_FIGURE_KEY   := $(call content_key,$(ECO_FIGURE_FILES),$(ECO_FINAL_KEY))
ECO_FIGURE_STAMP := $(ECO_BUILD)/stamps/figures-$(ECO_FIGURE_KEY)

.PHONY: eco-synth eco-edit eco-route eco-layout eco-summary final-$(ECO_NAME) gds-$(ECO_NAME)
eco-synth: $(ECO_UNIT_STAMP)
eco-edit: $(ECO_EDIT_STAMP)
eco-route: $(ECO_ROUTE_STAMP)
final-$(ECO_NAME): $(ECO_FINAL_STAMP)
gds-$(ECO_NAME): $(ECO_GDS_STAMP)
eco-summary: $(ECO_FIGURE_STAMP)
	cat $(ECO_BUILD)/reports/eco_summary.txt
eco-layout: gds-$(ECO_NAME) eco-summary

# ----------------------------------------------------------------------------
# Synthesis of the new unit
# ----------------------------------------------------------------------------

$(ECO_UNIT_STAMP): | $(ECO_SRC_STAMP)
	rm -rf $(ECO_UNIT)
	$(call synthesize_unit,rel_hold_eco,$(ECO_UNIT),$(ROOT)/$(ECO_DIR)/rel_hold_eco.sv $(ECO_BUILD)/src/rtl/a2a_rel_hold.sv,$(ROOT)/$(ECO_DIR)/rel_hold_eco.sdc)
	mkdir -p $(@D) && rm -f $(@D)/unit-* && touch $@

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Fillers out, cells added and joined, scan flops stitched, cells placed.
# Each stage saves its database in results/. The constraints and chain
# reports are those of release 1.1.
$(ECO_EDIT_STAMP): | $(ECO_UNIT_STAMP) $(osuna_a2a_FINAL_STAMP)
	rm -rf $(ECO_BUILD)/results $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	mkdir -p $(ECO_BUILD)/results $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	cp $(ECO_START)/flow.sdc $(ECO_BUILD)/flow.sdc
	cp $(ECO_START)/reports/scan_chains.txt $(ECO_BUILD)/objects/start_scan_chains.txt
	cp $(ECO_START)/reports/scan_order.txt $(ECO_BUILD)/objects/start_scan_order.txt
	$(call eco_run,eco_start.tcl,eco_1_start)
	$(call eco_run,eco_netlist.tcl,eco_2_netlist)
	$(call eco_run,eco_scan.tcl,eco_3_scan)
	$(call eco_run,eco_place.tcl,eco_4_place)
	mkdir -p $(@D) && rm -f $(@D)/edit-* $(@D)/route-* $(@D)/final-* $(@D)/gds-* $(@D)/figures-* && touch $@

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Incremental routes, repair of the joined paths, refill. Writes
# results/6_1_fill.odb and its SDC for the flow's own final steps.
$(ECO_ROUTE_STAMP): | $(ECO_EDIT_STAMP)
	$(call eco_run,eco_route.tcl,eco_5_route)
	rm -f $(@D)/route-* && touch $@

# ----------------------------------------------------------------------------
# Final database, GDS
# ----------------------------------------------------------------------------

$(ECO_FINAL_STAMP): | $(ECO_ROUTE_STAMP)
	cp $(ECO_BUILD)/results/6_1_fill.sdc $(ECO_BUILD)/results/6_final.sdc
	$(call orfs_at,osuna_a2a,$(ECO_BUILD)) do-6_report
	for corner in $(CORNERS); do \
	  $(call orfs_at,osuna_a2a,$(ECO_BUILD)) run RUN_SCRIPT=$(ROOT)/flow/report_layout.tcl \
	    RUN_LOG_NAME_STEM=report_6_final_$$corner LAYOUT_STAGE=6_final CORNERS=$$corner > /dev/null \
	    || { tail -20 $(ECO_BUILD)/logs/report_6_final_$$corner.log; exit 1; }; \
	done
	cat $(addprefix $(ECO_BUILD)/reports/6_final_,$(addsuffix .txt,$(CORNERS)))
	cp $(ECO_BUILD)/results/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_BUILD)/results/6_final.v $(ECO_BUILD)/final.v
	for corner in $(CORNERS); do cp $(ECO_BUILD)/results/6_final.spef $(ECO_BUILD)/final_$$corner.spef; done
	rm -f $(@D)/final-* && touch $@

$(ECO_GDS_STAMP): | $(ECO_FINAL_STAMP) $(osuna_a2a_GDS_STAMP)
	$(call orfs_at,osuna_a2a,$(ECO_BUILD)) do-gds
	cp $(ECO_BUILD)/results/6_final.gds $(ECO_BUILD)/final.gds
	rm -f $(@D)/gds-* && touch $@

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The joined paths of release 1.1 and of the ECO, one session a corner
$(ECO_FIGURE_STAMP): | $(ECO_FINAL_STAMP)
	for corner in $(CORNERS); do \
	  for side in start eco; do \
	    $(call eco_run,eco_figures.tcl,eco_figures_$${side}_$$corner,ECO_SIDE=$$side CORNERS=$$corner); \
	  done; \
	done
	$(PYTHON) $(ECO_DIR)/eco_summary.py --build $(ECO_BUILD) --corners '$(CORNERS)' \
	  > $(ECO_BUILD)/reports/eco_summary.txt
	rm -f $(@D)/figures-* && touch $@
