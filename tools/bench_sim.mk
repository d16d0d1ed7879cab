# ============================================================================
# bench_sim.mk : testbench runs in the four-state simulator
# ============================================================================

SIMULATOR   ?= poppy
BENCH_BUILD ?= $(CURDIR)/build/bench
BENCH_SIM    = $(BENCH_BUILD)/four_state

# Every entry of tests/bench_runs.txt, with core_clk at the harness period.
# A run passes on exit 0 with BENCH PASS as its last line.
.PHONY: bench-sim
bench-sim:
	mkdir -p $(BENCH_SIM)
	tests/run_bench.sh --files > $(BENCH_SIM)/bench.f
	failed=0; \
	while read -r entry; do \
	  name=$$(echo "$$entry" | sed -e 's/^+test=//' -e 's/ +seed=/_seed/'); \
	  log=$(BENCH_SIM)/$$name.log; \
	  if $(SIMULATOR) sim -f $(BENCH_SIM)/bench.f --top osuna_a2a_tb --timescale 1ns/1ps \
	       --build-threads 4 --cache $(BENCH_SIM)/cache $$entry +period_ns=0.943 > $$log 2>&1 \
	     && [ "$$(grep -v '^poppy:' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "$$entry pass"; \
	  else \
	    echo "$$entry FAIL (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < <(grep '^+' tests/bench_runs.txt); \
	test $$failed -eq 0
