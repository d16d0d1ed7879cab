# ============================================================================
# release_check.mk : Poppy runs of the release hold testbench
# ============================================================================

RELEASE_TEST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tests/release)
RELEASE_SOURCES  := a2a_pkg.sv a2a_hdr_table.sv a2a_sem_table.sv a2a_mm_reader.sv a2a_rel_hold.sv

# The runs are short and go one after another on one thread each
RELEASE_SIM_OPTIONS ?= --timescale 1ns/1ps --threads 1 --build-threads 4

# $(call release_runs,WORK_DIR,RTL_DIR) runs every entry of the run list on
# the units in RTL_DIR. A run passes on exit 0 with errors=0 and
# broken_reads=0 in its summary line, and its verdict goes to
# WORK_DIR/results.txt. It is one command, which fails only when it cannot
# start, so that its output can be sent elsewhere.
define release_runs
	@{ rm -rf $(1) && mkdir -p $(1); \
	printf '%s\n' -I$(RELEASE_TEST_DIR) $(addprefix $(2)/,$(RELEASE_SOURCES)) \
	  $(RELEASE_TEST_DIR)/rel_hold_tb.sv > $(1)/bench.f; \
	passed=0; failed=0; \
	while read -r name arguments; do \
	  status=0; start=$$(date +%s%3N); \
	  $(SIMULATOR) sim -f $(1)/bench.f --top rel_hold_tb $(RELEASE_SIM_OPTIONS) --cache $(1)/cache \
	    $$arguments > $(1)/$$name.log 2>&1 || status=$$?; \
	  summary=$$(sed -n 's/^SUMMARY test=[^ ]* //p' $(1)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [[ " $$summary " == *" errors=0 broken_reads=0 "* ]]; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  tenths=$$(( ($$(date +%s%3N) - start) / 100 )); \
	  printf '%s %-16s %3s.%ss  %s\n' $$verdict $$name $$((tenths / 10)) $$((tenths % 10)) \
	    "$${summary:-no summary line, exit $$status}" | tee -a $(1)/results.txt; \
	done < <(grep -v -e '^#' -e '^ *$$' $(RELEASE_TEST_DIR)/rel_hold_runs.txt); \
	echo "release-check: $$passed passed, $$failed failed" | tee -a $(1)/results.txt; }
endef

# $(call release_check,WORK_DIR,RTL_DIR)
define release_check
	$(call release_runs,$(1),$(2))
	! grep -q '^FAIL' $(1)/results.txt
endef

# $(call release_check_broken,WORK_DIR,RTL_DIR,SED_SCRIPT) runs the list on
# a copy of RTL_DIR whose release hold SED_SCRIPT edits. It passes when the
# edit took, every run reached its summary, and some run reports errors.
define release_check_broken
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(addprefix $(2)/,$(RELEASE_SOURCES)) $(1)/rtl/
	sed -i -f $(3) $(1)/rtl/a2a_rel_hold.sv
	! cmp -s $(2)/a2a_rel_hold.sv $(1)/rtl/a2a_rel_hold.sv
	$(call release_runs,$(1)/runs,$(1)/rtl) > $(1)/runs.txt
	! grep -q 'no summary line' $(1)/runs/results.txt
	grep -E ' (errors|broken_reads)=[1-9]' $(1)/runs/results.txt \
	  || { echo "FAIL $(notdir $(3)): no run reports errors"; exit 1; }
	@echo "PASS $(notdir $(3)): the release check rejects the broken copy"
endef
