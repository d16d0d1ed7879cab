#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench and run every bench run
# ============================================================================
#
# Usage: tests/run_bench.sh [--files] [RUN ...]
#   --files  print the source list and stop
#   RUN      test names to run (default: every entry of tests/bench_runs.txt)
# BENCH_BUILD, BENCH_FLAGS and BENCH_PERIOD_NS override the build folder,
# extra build options and the core_clk period.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period=${BENCH_PERIOD_NS:-0.943}
cd "$root"

# Sources, package first
sources=(rtl/a2a_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/a2a_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/macros/*.sv)
sources+=(tb/tb_pkg.sv tb/tb_scoreboard.sv tb/tb_chunker.sv tb/tb_env.sv)
sources+=(tb/tb_peer.sv tb/tb_router.sv tb/tb_matmul.sv tb/osuna_a2a_tb.sv)

if [ "${1:-}" = "--files" ]; then
  printf '%s\n' "${sources[@]}"
  exit 0
fi

# Build
mkdir -p "$build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 --top-module osuna_a2a_tb ${BENCH_FLAGS:-} \
       -Mdir "$build/obj" -o osuna_a2a_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
fi

# Runs
if [ $# -gt 0 ]; then
  mapfile -t runs < <(for name in "$@"; do grep -E "^\+test=$name( |$)" tests/bench_runs.txt; done)
else
  mapfile -t runs < <(grep -E '^\+' tests/bench_runs.txt)
fi

passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+test=//' -e 's/ +seed=/_seed/')
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/osuna_a2a_tb" $entry +period_ns="$period" \
    +verilator+coverage+file+"$build/$name.dat" > "$log" 2>&1
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-26s %-5s %6d ms  %s\n' "$entry" "$result" "$milliseconds" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
