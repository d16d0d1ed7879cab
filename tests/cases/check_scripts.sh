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

cases=(gray_spread loosened clock_tree clock_slew utilization slvt flat_timing xcheck missing
       gray_untimed gray_report lane_clock clock_slew_unset)
cases+=(flat_shift flat_parasitics)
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

    # A Gray pointer that the timer cannot reach
    gray_untimed)
      mkdir -p "$work/untimed"
      cp "$root"/constraints/*.sdc "$work/untimed/"
      printf '\n# Doctored: the read pointer is no longer timed\nset_false_path -from [get_cells u_tx_fifo.rd_gray_q*]\n' \
        >> "$work/untimed/a2a_port.func.sdc"
      SDC_DIR=$work/untimed OWN_OUT=$work/gray_untimed CORNERS="slow fast" expect_failure gray_untimed \
        '^FAIL tx_read slow bit [0-9]+: no timed path' "$run_all" a2a_port gray_spread

      # The table lists the bus and fails
      if grep -qE '^FAIL gray buses: a2a_port tx_read slow not timed' "$work/gray_untimed.out" \
         && grep -qE '^   a2a_port +tx_read .* not timed$' "$work/gray_untimed/gray_buses.rst"; then
        echo "PASS gray_untimed_table: the bus is written as not timed and the table fails"
        passed=$((passed + 1))
      else
        echo "FAIL gray_untimed_table: no failed 'not timed' row for tx_read in $work/gray_untimed"
        failed=$((failed + 1))
      fi
      ;;

    # The Gray-bus table from reports with a corner, a bus or a line wrong
    gray_report)
      CORNERS="slow fast" OWN_OUT=$work/gray_report "$run_all" a2a_port gray_spread > "$work/gray_report_run.out" 2>&1
      if ! grep -q '^PASS gray_report$' "$work/gray_report_run.out"; then
        echo "FAIL gray_report: the table was not made from the layout's own reports"
        failed=$((failed + 1))
        continue
      fi
      generate=(python3 "$root/signoff/scripts/gray_report.py" --run case --commit case --output "$work/gray_buses.rst")
      reports=$work/gray_report

      mkdir -p "$work/no_corner"
      cp "$reports/gray_spread_slow.txt" "$work/no_corner/"
      expect_failure gray_report_corner 'gray_spread_fast.txt is missing' \
        "${generate[@]}" a2a_port="$work/no_corner/gray_spread"

      mkdir -p "$work/no_bus"
      cp "$reports/gray_spread_slow.txt" "$work/no_bus/"
      awk '/^tx_read .* bit .*clock/ { skip = 1 } skip && /^$/ { skip = 0; next } !skip' \
        "$reports/gray_spread_fast.txt" > "$work/no_bus/gray_spread_fast.txt"
      expect_failure gray_report_bus 'no report of tx_read' \
        "${generate[@]}" a2a_port="$work/no_bus/gray_spread"

      mkdir -p "$work/bad_line"
      cp "$reports"/gray_spread_{slow,fast}.txt "$work/bad_line/"
      sed -i -e '/^tx_write /a Error: doctored line' "$work/bad_line/gray_spread_slow.txt"
      expect_failure gray_report_line 'cannot parse .Error: doctored line' \
        "${generate[@]}" a2a_port="$work/bad_line/gray_spread"
      ;;

    # Lane clocks at the top, judged from the top's ports
    lane_clock)
      LANE_INSERTION_PS=1 OWN_OUT=$work/lane expect_failure lane_clock \
        '^FAIL rx_clk_[0-7] slow insertion: .* from the top pin' "$run_all" osuna_a2a clock_tree
      ;;

    # An SDC without its clock-path slew limit
    clock_slew_unset)
      mkdir -p "$work/unset"
      for sdc in "$root"/constraints/a2a_port.*.sdc; do
        sed -e '/set_max_transition.*-clock_path/d' "$sdc" > "$work/unset/$(basename "$sdc")"
      done
      SDC_DIR=$work/unset OWN_OUT=$work/slew_unset expect_failure clock_slew_unset \
        '^FAIL func slow limit: the SDC sets no set_max_transition -clock_path' "$run_all" a2a_port clock_slew
      ;;

    # Shift without the partition's case analysis on the lane and transmit
    # clock pins, so that the scan clock on those ports reaches the copies'
    # lane registers through the redundant term of each root multiplexer
    flat_shift)
      mkdir -p "$work/shift_sdc"
      cp "$root"/constraints/*.sdc "$work/shift_sdc/"
      sed -i -e '/^set_case_analysis 0 \[get_ports {rx_clk_0 rx_clk_1 tx_clk}\]/d' "$work/shift_sdc/a2a_port.shift.sdc"
      if cmp -s "$root/constraints/a2a_port.shift.sdc" "$work/shift_sdc/a2a_port.shift.sdc"; then
        echo "FAIL flat_shift: the case analysis of the lane clock pins was not found to remove"
        failed=$((failed + 1))
        continue
      fi
      FLAT_MODES=shift SDC_DIR=$work/shift_sdc OWN_OUT=$work/flat_shift expect_failure flat_shift \
        '^FAIL shift slow clocks u_port0: .* no \(scan_clk_core [0-9]+, scan_clk [0-9]+\)' "$run_all" osuna_a2a flat_timing
      ;;

    # One partition copy without its parasitics
    flat_parasitics)
      OWN_OUT=$work/flat_export "$run_all" osuna_a2a slvt > "$work/flat_export.out" 2>&1
      exported=$work/flat_export/export
      platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
      CHECK_TOP=osuna_a2a CHECK_CORNER=slow CHECK_MODE=func \
        CHECK_NETLISTS="$exported/osuna_a2a.v $exported/a2a_port.v" \
        CHECK_SPEF="$exported/osuna_a2a.spef $(for copy in u_port0 u_port1 u_port2; do echo "$copy=$exported/a2a_port.spef"; done)" \
        CHECK_LIBS=$platform/lib/NLDM/fakeram_256x128.lib \
        CHECK_SDC=$root/constraints/osuna_a2a.func.sdc CHECK_PARTITION_SDC=$root/constraints/a2a_port.func.sdc \
        expect_failure flat_parasitics '^FAIL func slow parasitics: [1-9][0-9]* loaded drivers without parasitics' \
        sta -exit -no_init -threads 4 "$root/signoff/scripts/flat_timing.tcl"
      ;;

    *)
      echo "FAIL $case: no such case"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
