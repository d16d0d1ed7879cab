#!/usr/bin/env bash
# ============================================================================
# check_scripts.sh : each sign-off script fails on a bad input
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
work=${OWN_OUT:-$build/a2a_port/own}/cases
run_all=$root/signoff/scripts/run_all.sh
export CORNERS=slow

cases=(gray_spread loosened clock_tree clock_slew utilization slvt flat_timing xcheck missing)
if [ $# -gt 0 ]; then
  cases=("$@")
fi

rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# The command must fail and print a line that matches the pattern
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$work/$name.out"; then
    echo "PASS $name: rejected ($(grep -m1 -E "$pattern" "$work/$name.out"))"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no line matching '$pattern' in $work/$name.out"
    failed=$((failed + 1))
  fi
}

for case in "${cases[@]}"; do
  case $case in

    # Limits tightened below what the layout reaches
    gray_spread)
      GRAY_MAX_SPREAD_PS=1 OWN_OUT=$work/gray expect_failure gray_spread \
        '^FAIL .* spread: ' "$run_all" a2a_port gray_spread
      ;;
    clock_tree)
      PARTITION_SKEW_PS=1 OWN_OUT=$work/clock expect_failure clock_tree \
        '^FAIL .* skew: ' "$run_all" a2a_port clock_tree
      ;;
    utilization)
      UTILIZATION_MAX_PCT=10 OWN_OUT=$work/utilization expect_failure utilization \
        '^FAIL utilization high' "$run_all" a2a_port utilization
      ;;
    flat_timing)
      FLAT_SETUP_SLACK_PS=10000 OWN_OUT=$work/flat expect_failure flat_timing \
        '^FAIL func slow setup' "$run_all" osuna_a2a flat_timing
      ;;

    # A limit may only be tightened
    loosened)
      GRAY_MAX_SPREAD_PS=500 OWN_OUT=$work/loosened expect_failure loosened \
        'looser than the specification' "$run_all" a2a_port gray_spread
      ;;

    # A clock-path slew limit that every tree pin exceeds
    clock_slew)
      mkdir -p "$work/sdc"
      cp "$root"/constraints/*.sdc "$work/sdc/"
      for sdc in "$work"/sdc/a2a_port.*.sdc; do
        printf '\n# Doctored: no tree meets 5 ps\nset_max_transition -clock_path 5 [all_clocks]\n' >> "$sdc"
      done
      SDC_DIR=$work/sdc OWN_OUT=$work/slew expect_failure clock_slew \
        '^FAIL .* clock slew: ' "$run_all" a2a_port clock_slew
      ;;

    # Every RVT cell of the partition's netlist renamed to SLVT
    slvt)
      OWN_OUT=$work/export "$run_all" a2a_port slvt > "$work/slvt_export.out" 2>&1
      sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$work/export/export/a2a_port.v" > "$work/slvt.v"
      expect_failure slvt '^FAIL slvt share' python3 "$root/signoff/scripts/slvt_share.py" --top a2a_port "$work/slvt.v"
      ;;

    # sts_link_up left unknown by the core reset
    xcheck)
      mkdir -p "$work/rtl"
      sed -e "s/sts_link_up      <= 1'b0;/sts_link_up      <= 1'bx;/" "$root/rtl/a2a_port.sv" > "$work/rtl/a2a_port.sv"
      if cmp -s "$root/rtl/a2a_port.sv" "$work/rtl/a2a_port.sv"; then
        echo "FAIL xcheck: the reset of sts_link_up was not found to doctor"
        failed=$((failed + 1))
        continue
      fi
      rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/osuna_a2a.json")
      rtl=${rtl/rtl\/a2a_port.sv/$work/rtl/a2a_port.sv}
      expect_failure xcheck '^xcheck: sts_link_up = ' make -C "$root" --no-print-directory -f tools/xcheck.mk \
        xcheck-rtl XCHECK_OUT="$work/xcheck" XCHECK_RTL="$rtl"
      ;;

    # A layout that is not there
    missing)
      PORT_DEF=$work/none.def OWN_OUT=$work/missing expect_failure missing \
        '^FAIL export_a2a_port' "$run_all" a2a_port gray_spread
      ;;

    *)
      echo "FAIL $case: no such case"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
