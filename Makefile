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
KLAYOUT      ?= klayout

# A fixed thread count keeps placement and repair repeatable run to run.
# The sign-off command's jobs can be set apart from it.
NUM_CORES    ?= 4
MUTANT_CORES ?= 6
SIGNOFF_JOBS ?= $(NUM_CORES)

# DFFHQx4 has no scan twin. The xp and x1p sizes are the platform's own bar,
# because their pins crowd the tracks.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include tools/tools.mk
include tools/scan.mk
include tools/release_check.mk

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp is named after a hash of the files and settings it was built from.
# Paths inside the project count from its root, so that a build folder keeps
# its keys in another checkout.
content_key = $(shell { echo '$(2)'; echo '$(patsubst $(ROOT)/%,%,$(sort $(1)))'; cat $(sort $(1)); } 2>/dev/null | sha256sum | cut -c1-16)

# Synthesis reads a copy of the sources, which the equivalence check then
# proves against, so that an edit during a run cannot part the two.
snapshot = $(addprefix $(BUILD)/$(1)/synth/rtl/,$(notdir $($(1)_SOURCES)))

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk
FLOOR_FILES      := flow/scan_replace.tcl flow/layer_rc.tcl flow/modes.tcl
PLACE_FILES      := flow/check_place.tcl flow/report_timing.tcl flow/export_place.tcl flow/scan_stitch.tcl \
                    flow/port_buffers.tcl
CTS_FILES        := flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/report_layout.tcl \
                    $(ROUTER_HOOK_FILES)
GRT_FILES        := flow/congestion.py flow/grt_pre.tcl
ROUTE_FILES      := flow/route_post.tcl flow/clock_slew_eco.tcl flow/hold_eco.tcl
VIEW_FILES       := flow/write_abstract.tcl flow/mean_reference.py

# Reports are written one corner a session, as sign-off times them
CORNERS := slow fast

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
a2a_port_VIEWS      := slow typical fast

FAKERAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
FAKERAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_LEFS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The partitions stay black boxes in the top's synthesis: their ports are
# registered on both sides, and their views come from their own layout.
osuna_a2a_SOURCES    := $(call design_files,osuna_a2a)
osuna_a2a_SDC        := constraints/osuna_a2a.func.sdc
osuna_a2a_PARAMETERS :=
osuna_a2a_BLACKBOXES := a2a_port
osuna_a2a_MACRO_LIBS := $(FAKERAM_LIB)
osuna_a2a_MACRO_LEFS := $(FAKERAM_LEF)
osuna_a2a_VIEWS      := slow fast

# $(call orfs,LEVEL) runs the open flow's make on the level's settings, and
# $(call orfs_at,LEVEL,FOLDER) does so in another build folder
orfs_at = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(2) RESULTS_DIR=$(2)/results \
  LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports \
  OBJECTS_DIR=$(2)/objects NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(ROUTER) 'DONT_USE_CELLS=$(DONT_USE)' \
  FLOW_SDC_FILE=$(2)/flow.sdc SHIFT_SDC_FILE=$(ROOT)/constraints/$(1).shift.sdc \
  ROUTER_HOOKS=$(ROUTER_HOOKS)
orfs = $(call orfs_at,$(1),$(BUILD)/$(1))

# $(call report,LEVEL,STAGE) writes the stage's timing, clock and area
# report, one session a corner
report = for corner in $(CORNERS); do \
    $(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/report_layout.tcl \
      RUN_LOG_NAME_STEM=report_$(2)_$$corner LAYOUT_STAGE=$(2) CORNERS=$$corner > /dev/null \
      || { tail -20 $(BUILD)/$(1)/logs/report_$(2)_$$corner.log; exit 1; }; \
  done; \
  cat $(addprefix $(BUILD)/$(1)/reports/$(2)_,$(addsuffix .txt,$(CORNERS)))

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
# Layout
# ----------------------------------------------------------------------------

# The flow leaves scan_en free, so that the scan links are timed and get
# hold repair. Sign-off holds it in each mode by case analysis. A level's
# own SDC files in flow/LEVEL only tighten the committed constraints.
SCAN_ENABLE_CASE := ^set_case_analysis 0 \[get_ports scan_en\]$$

# $(call layout_rules,LEVEL,FLOOR_KEY_EXTRA,FLOOR_PREREQUISITES,GDS_KEY_EXTRA,GDS_PREREQUISITES)
define layout_rules
$(1)_FLOOR_KEY   := $$(call content_key,$$(wildcard flow/$(1)/*) $(FLOOR_FILES) constraints/$(1).shift.sdc,$$($(1)_SYNTH_KEY) $(2) $(DONT_USE))
$(1)_FLOOR_STAMP := $(BUILD)/$(1)/stamps/floorplan-$$($(1)_FLOOR_KEY)
$(1)_PLACE_KEY   := $$(call content_key,$(PLACE_FILES),$$($(1)_FLOOR_KEY))
$(1)_PLACE_STAMP := $(BUILD)/$(1)/stamps/place-$$($(1)_PLACE_KEY)
$(1)_CTS_KEY     := $$(call content_key,$(CTS_FILES),$$($(1)_PLACE_KEY))
$(1)_CTS_STAMP   := $(BUILD)/$(1)/stamps/cts-$$($(1)_CTS_KEY)
$(1)_GRT_KEY     := $$(call content_key,$(GRT_FILES),$$($(1)_CTS_KEY))
$(1)_GRT_STAMP   := $(BUILD)/$(1)/stamps/grt-$$($(1)_GRT_KEY)
$(1)_ROUTE_KEY   := $$(call content_key,$(ROUTE_FILES),$$($(1)_GRT_KEY))
$(1)_ROUTE_STAMP := $(BUILD)/$(1)/stamps/route-$$($(1)_ROUTE_KEY)
$(1)_FINAL_KEY   := $$($(1)_ROUTE_KEY)
$(1)_FINAL_STAMP := $(BUILD)/$(1)/stamps/final-$$($(1)_FINAL_KEY)
$(1)_GDS_KEY     := $$(shell echo '$$($(1)_FINAL_KEY) $(4)' | sha256sum | cut -c1-16)
$(1)_GDS_STAMP   := $(BUILD)/$(1)/stamps/gds-$$($(1)_GDS_KEY)
$(1)_VIEW_KEY    := $$(call content_key,$(VIEW_FILES),$$($(1)_FINAL_KEY))
$(1)_VIEW_STAMP  := $(BUILD)/$(1)/stamps/abstract-$$($(1)_VIEW_KEY)

.PHONY: floorplan-$(1) place-$(1) check-place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1)
.PHONY: abstract-$(1) picture-$(1) floorplan-picture-$(1)
floorplan-$(1): $$($(1)_FLOOR_STAMP)
place-$(1): check-place-$(1)
cts-$(1): $$($(1)_CTS_STAMP)
grt-$(1): $$($(1)_GRT_STAMP)
route-$(1): $$($(1)_ROUTE_STAMP)
final-$(1): $$($(1)_FINAL_STAMP)
gds-$(1): $$($(1)_GDS_STAMP)
abstract-$(1): $$($(1)_VIEW_STAMP)

# Floorplan: flops swapped for scan flops, macros, taps and grid
$$($(1)_FLOOR_STAMP): | $$($(1)_SYNTH_STAMP) $(3)
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(BUILD)/$(1)/results
	cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/results/1_2_yosys.v
	test $$$$(grep -c '$$(SCAN_ENABLE_CASE)' $(ROOT)/$$($(1)_SDC)) -eq 1
	grep -v '$$(SCAN_ENABLE_CASE)' $(ROOT)/$$($(1)_SDC) | cat - $$(wildcard flow/$(1)/*.sdc) > $(BUILD)/$(1)/flow.sdc
	cp $(BUILD)/$(1)/flow.sdc $(BUILD)/$(1)/results/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan
	mkdir -p $$(@D) && rm -f $$(@D)/floorplan-* $$(@D)/place-* && touch $$@

# Placement: chains stitched after global placement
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

# Clock tree, then timing repair against it
$$($(1)_CTS_STAMP): | $$($(1)_PLACE_STAMP)
	$$(call orfs,$(1)) do-cts
	$$(call report,$(1),4_cts)
	rm -f $$(@D)/cts-* && touch $$@

# Global route with repair on its parasitics
$$($(1)_GRT_STAMP): | $$($(1)_CTS_STAMP)
	$$(call orfs,$(1)) do-5_1_grt
	$$(call report,$(1),5_1_grt)
	$(PYTHON) flow/congestion.py --guides $(BUILD)/$(1)/results/route.guide \
	  --def $(BUILD)/$(1)/placed.def --png $(BUILD)/$(1)/reports/congestion.png \
	  | tee $(BUILD)/$(1)/reports/congestion.txt
	rm -f $$(@D)/grt-* && touch $$@

# Detailed route and filler cells
$$($(1)_ROUTE_STAMP): | $$($(1)_GRT_STAMP)
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $$(@D)/route-* && touch $$@

# Final database and extraction. The kit has one set of extraction rules,
# so both corners' parasitics are the one extraction.
$$($(1)_FINAL_STAMP): | $$($(1)_ROUTE_STAMP)
	$$(call orfs,$(1)) do-finish
	$$(call report,$(1),6_final)
	cp $(BUILD)/$(1)/results/6_final.def $(BUILD)/$(1)/final.def
	cp $(BUILD)/$(1)/results/6_final.v $(BUILD)/$(1)/final.v
	for corner in $(CORNERS); do cp $(BUILD)/$(1)/results/6_final.spef $(BUILD)/$(1)/final_$$$$corner.spef; done
	rm -f $$(@D)/final-* && touch $$@

$$($(1)_GDS_STAMP): | $$($(1)_FINAL_STAMP) $(5)
	$$(call orfs,$(1)) do-gds
	cp $(BUILD)/$(1)/results/6_final.gds $(BUILD)/$(1)/final.gds
	rm -f $$(@D)/gds-* && touch $$@

# LEF and one timing view a corner, each corner in a session of its own
$$($(1)_VIEW_STAMP): | $$($(1)_FINAL_STAMP)
	rm -rf $(BUILD)/$(1)/abstract
	mkdir -p $(BUILD)/$(1)/abstract
	for corner in $$($(1)_VIEWS); do \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner CORNERS=$$$$corner ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_DIR=$(BUILD)/$(1)/abstract > /dev/null \
	    || { tail -20 $(BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
	rm -f $$(@D)/abstract-* && touch $$@

picture-$(1): gds-$(1)
	$(KLAYOUT) -zz -r $(ROOT)/flow/picture.py -rd gds=$(BUILD)/$(1)/final.gds \
	  -rd png=$(BUILD)/$(1)/reports/layout.png

# Placement alone, cells coloured by unit, without wiring or power grid
floorplan-picture-$(1): final-$(1)
	$(PYTHON) $(ROOT)/flow/layout_picture.py --def $(BUILD)/$(1)/final.def \
	  --png $(BUILD)/$(1)/reports/floorplan.png $(CELL_LEFS) $$($(1)_MACRO_LEFS) \
	  $$(foreach block,$$($(1)_BLACKBOXES),$(BUILD)/$$(block)/abstract/$$(block).lef)
endef

# The top is laid out against the routed partition's views, and its GDS
# takes in the partition's.
$(eval $(call layout_rules,a2a_port,,,,))
$(eval $(call layout_rules,osuna_a2a,$(a2a_port_VIEW_KEY),$(a2a_port_VIEW_STAMP),$(a2a_port_GDS_KEY),$(a2a_port_GDS_STAMP)))

# The chains of the final netlist against the reports written with them,
# and the check's own test: it must fail on a swapped pair of flops.
.PHONY: scan-trace-a2a_port scan-trace-osuna_a2a scan-trace-test
scan-trace-a2a_port scan-trace-osuna_a2a: scan-trace-%: final-%
	$(PYTHON) flow/scan_trace.py $(BUILD)/$*/final.v --order $(BUILD)/$*/reports/scan_order.txt \
	  --summary $(BUILD)/$*/reports/scan_chains.txt

scan-trace-test: final-a2a_port
	! $(PYTHON) flow/scan_trace.py $(BUILD)/a2a_port/final.v --order $(BUILD)/a2a_port/reports/scan_order.txt \
	  --summary $(BUILD)/a2a_port/reports/scan_chains.txt --swap 17
	@echo "The scan trace rejects the swapped flops"

# Hold buffer chains of the final layout by path class, scene and clock
# skew, one session a corner
.PHONY: buffer-classes-a2a_port buffer-classes-osuna_a2a
buffer-classes-a2a_port buffer-classes-osuna_a2a: buffer-classes-%: final-%
	for corner in $(CORNERS); do \
	  $(call orfs,$*) run RUN_SCRIPT=$(ROOT)/flow/buffer_classes.tcl \
	    RUN_LOG_NAME_STEM=buffer_classes_$$corner LAYOUT_STAGE=6_final CORNERS=$$corner > /dev/null \
	    || { tail -20 $(BUILD)/$*/logs/buffer_classes_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/buffer_classes.py --reports $(BUILD)/$*/reports --out $(BUILD)/$*/reports/buffer_classes.txt

# ----------------------------------------------------------------------------
# Release hold check
# ----------------------------------------------------------------------------

# The release hold with the semaphore table and the matmul reader, against a
# cycle model of its rule. The check must also fail on two broken copies of
# the hold.
.PHONY: release-check release-check-test
release-check:
	$(call release_check,$(BUILD)/release_check,$(ROOT)/rtl)

release-check-test:
	$(call release_check_broken,$(BUILD)/release_check_test/early_due,$(ROOT)/rtl,tests/release/early_due.sed)
	$(call release_check_broken,$(BUILD)/release_check_test/same_cycle_read,$(ROOT)/rtl,tests/release/same_cycle_read.sed)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The SDC of each mode is written from the final layout with every value
# resolved, then read back into a fresh timer session. The runs may be named
# for the README: HANDOFF_RUNS='a2a_port=p24 osuna_a2a=t31'.
HANDOFF      := $(BUILD)/handoff
HANDOFF_RUNS ?=

.PHONY: handoff
handoff: gds-a2a_port abstract-a2a_port gds-osuna_a2a abstract-osuna_a2a
	PLATFORM_DIR=$(PLATFORM_DIR) bash flow/handoff.sh $(BUILD) $(HANDOFF) $(HANDOFF_RUNS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Shift is left out: scan_en is held at 0, and the scan outputs, which the
# RTL ties low, are taken off both sides.
.PHONY: equivalence-a2a_port
equivalence-a2a_port: $(a2a_port_PLACE_STAMP)
	$(call prove_equal,a2a_port,$(BUILD)/a2a_port/equivalence,$(call snapshot,a2a_port),$(BUILD)/a2a_port/placed.v,$(BUILD)/a2a_port/synth/stages,$(a2a_port_CLOCKS),scan_en: 0,,scan_out)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

.PHONY: scan-shift-a2a_port scan-shift-osuna_a2a scan-shift-test
# The chains are reordered once the clock tree is built, so the test of a
# layout runs on its final netlists. CI, which builds no tree, tests the
# placed partition.
scan-shift-a2a_port: final-a2a_port
	$(call scan_shift,$(BUILD)/a2a_port/scan_shift,$(BUILD)/a2a_port/reports/scan_chains.txt,$(BUILD)/a2a_port/final.v,,)

scan-shift-osuna_a2a: final-osuna_a2a
	$(call scan_shift,$(BUILD)/osuna_a2a/scan_shift,$(BUILD)/osuna_a2a/reports/scan_chains.txt,$(BUILD)/osuna_a2a/final.v $(BUILD)/a2a_port/final.v,$(ROOT)/rtl/macros/fakeram_256x128.sv,--partition-report $(BUILD)/a2a_port/reports/scan_chains.txt)

.PHONY: scan-shift-placed-a2a_port
scan-shift-placed-a2a_port: place-a2a_port
	$(call scan_shift,$(BUILD)/a2a_port/scan_shift_placed,$(BUILD)/a2a_port/reports/scan_chains.txt,$(BUILD)/a2a_port/placed.v,,)

# The test must fail on a copy of the partition with one scan input cut in
# the middle of chain 1, and on that chain alone. The judge checks both.
scan-shift-test: place-a2a_port
	$(call scan_shift,$(BUILD)/a2a_port/scan_shift_cut,$(BUILD)/a2a_port/reports/scan_chains.txt,$(BUILD)/a2a_port/placed.v,,--cut 1)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The early run takes the placed DEF where the level has a current one, and
# else the synthesized netlist.
early_input = $(if $(wildcard $($(1)_PLACE_STAMP)),$(BUILD)/$(1)/placed.def,$(BUILD)/$(1)/synth/synth.v)

.PHONY: early early-a2a_port early-osuna_a2a bench-a2a_port bench-osuna_a2a signoff
early: early-a2a_port early-osuna_a2a

early-a2a_port: place-a2a_port
	$(SIGNOFF) run signoff/a2a_port.toml --early $(call early_input,a2a_port)

# The partition's views come from its routed layout, which CI does not
# build, so the top's early run sees the partition as its RTL ports.
early-osuna_a2a: synth-osuna_a2a
	$(SIGNOFF) run signoff/osuna_a2a.toml --early $(call early_input,osuna_a2a)

# The testbench passes, so its mutants run with it, and coverage since the
# RTL freeze. CI draws the top's mutants in the units that changed since
# release 1.1 and in the top itself (signoff/osuna_a2a_ci.toml); the full
# sign-off draws them everywhere.
bench-a2a_port: bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_CORES)

bench-osuna_a2a:
	$(SIGNOFF) run signoff/osuna_a2a_ci.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_CORES)

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

.PHONY: model
model:
	bash model/murphi/run.sh $(BUILD)/murphi

# A sign-off run, or a level's own checks, is keyed by the content of every
# file that it reads (flow/run_key.py): a configuration with its includes,
# the design description and the files that either names, built layouts
# and views among them, and the rows of the pending lists and of the run
# record that name it. A run is done again only when that key changes, or
# when its report is not of a whole run; a stamp holds the key, and says at
# which commit the run was made. The stamp takes the key of the inputs as
# the run left them, since a run with --record renews its rows of the run
# record.
SIGNOFF_STAMPS := $(BUILD)/stamps
OWN_KEY_FILES  := signoff/scripts/* constraints/* designs/*.json

# $(call stamped,NAME,KEY,WHOLE,COMMAND): COMMAND unless the stamp NAME-KEY
# stands and the test WHOLE passes
stamped = key=$(2); stamp=$(SIGNOFF_STAMPS)/$(1)-$$key; \
  if [ -e $$stamp ] && $(3); then \
    echo "$(1): its inputs are those of the run at $$(cat $$stamp) (key $$key); that run stands"; \
  else \
    rm -f $(SIGNOFF_STAMPS)/$(1)-*; \
    $(4) && { mkdir -p $(SIGNOFF_STAMPS); key=$(2); \
      echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), $$(date -u +%Y-%m-%dT%H:%MZ)" \
        > $(SIGNOFF_STAMPS)/$(1)-$$key; }; \
  fi

signoff_key = $$($(PYTHON) flow/run_key.py --toml signoff/$(1).toml --rows $(1) --text "$$($(SIGNOFF) --version)")
own_key     = $$($(PYTHON) flow/run_key.py --text own-$(1) $(OWN_KEY_FILES) \
  build/$(1)/final.def build/$(1)/synth/synth.v \
  build/a2a_port/final.def build/a2a_port/synth/synth.v build/a2a_port/abstract/a2a_port.lef)

# $(call signoff_run,LEVEL) and $(call own_checks,LEVEL). SIGNOFF_FLAGS=--release
# judges a level under the release bars: a run that stands must then have
# been a release run, and a release run that passes stands for a plain one.
SIGNOFF_FLAGS ?=
signoff_run = $(call stamped,signoff-$(1),$(call signoff_key,$(1)), \
  $(PYTHON) flow/run_key.py --report $(BUILD)/signoff/$(1)/report.json $(filter --release,$(SIGNOFF_FLAGS)), \
  $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
own_checks  = $(call stamped,own-$(1),$(call own_key,$(1)), \
  grep -q PASS $(BUILD)/$(1)/own/summary.txt && ! grep -q FAIL $(BUILD)/$(1)/own/summary.txt, \
  BUILD=$(BUILD) bash signoff/scripts/run_all.sh $(1))

LEVEL_BUILT_a2a_port       := gds-a2a_port abstract-a2a_port
LEVEL_BUILT_osuna_a2a      := gds-a2a_port abstract-a2a_port gds-osuna_a2a

# One level: its layout, then its sign-off run beside its own checks, the
# shift test through its chains and their trace. Every step runs, and the
# target fails if any of them fails.
.PHONY: signoff-a2a_port signoff-osuna_a2a
signoff-a2a_port signoff-osuna_a2a: signoff-%:
	$(MAKE) --no-print-directory $(LEVEL_BUILT_$*)
	status=0; \
	( $(call signoff_run,$*) ) > $(BUILD)/signoff_$*.log 2>&1 & run=$$!; \
	$(call own_checks,$*) || status=1; \
	$(MAKE) --no-print-directory scan-shift-$* scan-trace-$* || status=1; \
	wait $$run || status=1; cat $(BUILD)/signoff_$*.log; \
	exit $$status

# Both levels to GDS, then the full sign-off of each, the partition first
# since the top's levels and power checks read its report, with the own
# checks, the shift tests and the chain traces beside the top's run. Every
# step runs, and the target fails if any of them fails.
signoff: gds-a2a_port abstract-a2a_port gds-osuna_a2a
	status=0; \
	$(call signoff_run,a2a_port) || status=1; \
	( $(call signoff_run,osuna_a2a) ) > $(BUILD)/signoff_osuna_a2a.log 2>&1 & top=$$!; \
	for level in a2a_port osuna_a2a; do \
	  $(call own_checks,$$level) || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift-a2a_port scan-shift-osuna_a2a || status=1; \
	$(MAKE) --no-print-directory scan-trace-a2a_port scan-trace-osuna_a2a scan-trace-test || status=1; \
	wait $$top || status=1; cat $(BUILD)/signoff_osuna_a2a.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-a2a_port check-floorplan-osuna_a2a check-floorplan-test
check-floorplan-a2a_port check-floorplan-osuna_a2a: check-floorplan-%: place-%
	$(PYTHON) flow/check_floorplan.py --level $* --def $(BUILD)/$*/placed.def

# The top's floorplan is checked against views of the placed partition,
# whose outline and pins are those of the routed one, so that CI needs no
# routed partition. The views serve only this check.
PLAN := $(BUILD)/plan
.PHONY: check-floorplan-plan
check-floorplan-plan: place-a2a_port synth-osuna_a2a
	rm -rf $(PLAN) && mkdir -p $(PLAN)/views $(PLAN)/osuna_a2a/results
	for corner in slow fast; do \
	  $(call orfs,a2a_port) run RUN_SCRIPT=$(ROOT)/flow/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=plan_view_$$corner CORNERS=$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SOURCE=3_place VIEW_MEAN_CLOCKS= ABSTRACT_DIR=$(PLAN)/views > /dev/null \
	    || { tail -20 $(BUILD)/a2a_port/logs/plan_view_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/osuna_a2a/synth/synth.v $(PLAN)/osuna_a2a/results/1_2_yosys.v
	grep -v '$(SCAN_ENABLE_CASE)' $(ROOT)/$(osuna_a2a_SDC) > $(PLAN)/osuna_a2a/flow.sdc
	cp $(PLAN)/osuna_a2a/flow.sdc $(PLAN)/osuna_a2a/results/1_2_yosys.sdc
	$(call orfs_at,osuna_a2a,$(PLAN)/osuna_a2a) PARTITION_VIEWS=$(PLAN)/views do-1_synth do-floorplan > $(PLAN)/floorplan.log \
	  || { tail -20 $(PLAN)/floorplan.log; exit 1; }
	$(call orfs_at,osuna_a2a,$(PLAN)/osuna_a2a) PARTITION_VIEWS=$(PLAN)/views run \
	  RUN_SCRIPT=$(ROOT)/flow/export_floorplan.tcl RUN_LOG_NAME_STEM=2_5_export > /dev/null
	$(PYTHON) flow/check_floorplan.py --level osuna_a2a --stage floorplan \
	  --def $(PLAN)/osuna_a2a/floorplan.def --partition-lef $(PLAN)/views/a2a_port.lef

# The check must reject a copy of the placed partition with one lane pin
# moved from the south edge to the north edge, and for that reason alone.
check-floorplan-test: place-a2a_port
	$(PYTHON) flow/check_floorplan.py --level a2a_port --def $(BUILD)/a2a_port/placed.def \
	  --move-pin 'rx_data_0[0]' --write $(BUILD)/a2a_port/moved_pin.def
	! $(PYTHON) flow/check_floorplan.py --level a2a_port --def $(BUILD)/a2a_port/moved_pin.def \
	  > $(BUILD)/a2a_port/moved_pin.txt
	grep -q '^FAIL  lane pins south, core pins north *rx_data_0\[0\] on the north$$' $(BUILD)/a2a_port/moved_pin.txt
	test $$(grep -c '^FAIL' $(BUILD)/a2a_port/moved_pin.txt) -eq 1
	@echo "The floorplan check rejects the moved pin rx_data_0[0]"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Steps after place-a2a_port need its layout, so they are counted as failed
# without a run when it fails.
CI_STEPS := bench-a2a_port bench-osuna_a2a release-check release-check-test \
            place-a2a_port equivalence-a2a_port \
            scan-shift-placed-a2a_port scan-shift-test \
            early check-floorplan-a2a_port check-floorplan-test check-floorplan-plan
CI_AFTER_PLACE := equivalence-a2a_port scan-shift-placed-a2a_port scan-shift-test \
                  early check-floorplan-a2a_port check-floorplan-test check-floorplan-plan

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
	@echo "floorplan-LEVEL  floorplan, scan flops, macros, taps and power grid"
	@echo "place-LEVEL      placement, scan chains and the placement checks"
	@echo "cts-LEVEL        clock tree and timing repair against it"
	@echo "grt-LEVEL        global route, repair and the congestion map"
	@echo "route-LEVEL      detailed route and filler cells"
	@echo "final-LEVEL      extraction, final reports, DEF, netlist and SPEF"
	@echo "gds-LEVEL        merged GDS"
	@echo "abstract-LEVEL   LEF and per-corner Liberty of a level"
	@echo "picture-LEVEL    PNG of the layout"
	@echo "floorplan-picture-LEVEL PNG of the placement, cells coloured by unit"
	@echo "handoff          views of both levels in build/handoff"
	@echo "equivalence-a2a_port placed partition netlist against the RTL"
	@echo "scan-shift-LEVEL shift test of the final netlist's chains"
	@echo "buffer-classes-LEVEL hold buffers of the final layout by path class"
	@echo "scan-trace-LEVEL the final netlist's chains against the chain reports"
	@echo "release-check    release hold against a cycle model of its rule"
	@echo "release-check-test the release check on broken copies of the hold"
	@echo "early            early sign-off of both levels"
	@echo "signoff          every level to GDS, then its full sign-off and own checks"
	@echo "signoff-LEVEL    one level to GDS, its sign-off, own checks and chain tests"
	@echo "ci               what continuous integration runs"
