#!/usr/bin/env bash
# ============================================================================
# run_all.sh : own sign-off checks of one level
# ============================================================================

set -uo pipefail

level=${1:-}
shift || true
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/signoff/scripts
build=${BUILD:-$root/build}
out=${OWN_OUT:-$build/$level/own}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
sdc_dir=${SDC_DIR:-$root/constraints}
corners=${CORNERS:-slow fast}
threads=4

# Release 1.2's top is release 1.1's with the ECO applied
case $level in
  a2a_port)       design=a2a_port;  checks=(utilization slvt gray_spread clock_tree clock_slew) ;;
  osuna_a2a)      design=osuna_a2a; checks=(slvt flat_timing gray_spread clock_tree clock_slew xcheck) ;;
  osuna_a2a_eco1) design=osuna_a2a; checks=(slvt flat_timing gray_spread clock_tree clock_slew xcheck) ;;
  *)
    echo "usage: $0 a2a_port|osuna_a2a|osuna_a2a_eco1 [CHECK ...]"
    echo "checks: utilization slvt gray_spread clock_tree clock_slew flat_timing xcheck"
    exit 2
    ;;
esac
if [ $# -gt 0 ]; then
  checks=("$@")
fi

port_def=${PORT_DEF:-$build/a2a_port/final.def}
top_def=${TOP_DEF:-$build/$level/final.def}
port_lef=${PORT_LEF:-$build/a2a_port/abstract/a2a_port.lef}
sram_lef=$platform/lef/fakeram_256x128.lef
sram_lib=$platform/lib/NLDM/fakeram_256x128.lib

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
passed=0
failed=0

# Timer banners and library warnings stay in the .log beside each report
report_lines() {
  grep -v -E '^(\[(INFO|WARNING) |Warning[ :]|OpenSTA |OpenROAD |License |This is free|under certain|This program|Features included|Components of this)' "$1"
}

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name" | tee -a "$summary"
    passed=$((passed + 1))
  else
    echo "FAIL $name" | tee -a "$summary"
    failed=$((failed + 1))
  fi
}

# Full output in NAME.log, figures in NAME.txt
run() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  report_lines "$out/$name.log" > "$out/$name.txt"
  grep -E '^(PASS|FAIL|N/A) ' "$out/$name.txt" || tail -5 "$out/$name.txt"
  record "$name" $status
}

timer() {
  sta -exit -no_init -threads $threads "$scripts/$1.tcl"
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

export_layout() {
  local name=$1 def=$2 lefs=$3
  EXPORT_DEF=$def EXPORT_DIR=$out/export EXPORT_NAME=$name EXPORT_LEFS=$lefs \
    run "export_$name" openroad -exit -no_init -threads $threads "$scripts/export.tcl"
}

needs_timing=0
for check in "${checks[@]}"; do
  case $check in
    slvt|gray_spread|clock_tree|clock_slew|flat_timing) needs_timing=1 ;;
  esac
done

port_netlist=$out/export/a2a_port.v
port_spef=$out/export/a2a_port.spef
if [ $needs_timing -eq 1 ]; then
  export_layout a2a_port "$port_def" ""
fi

if [ "$design" = osuna_a2a ]; then
  if [ -n "${TOP_NETLIST:-}" ]; then
    top_netlist=$TOP_NETLIST
    top_spef=${TOP_SPEF:?TOP_NETLIST needs TOP_SPEF, a file or none}
    top_source="$TOP_NETLIST"
  else
    top_netlist=$out/export/osuna_a2a.v
    top_spef=$out/export/osuna_a2a.spef
    top_source="$top_def"
    if [ $needs_timing -eq 1 ]; then
      export_layout osuna_a2a "$top_def" "$sram_lef $port_lef"
    fi
  fi
  export CHECK_TOP=osuna_a2a
  export CHECK_NETLISTS="$top_netlist $port_netlist"
  export CHECK_SPEF="$top_spef u_port0=$port_spef u_port1=$port_spef u_port2=$port_spef u_port3=$port_spef"
  export CHECK_LIBS=$sram_lib
  export CHECK_DATABASE="osuna_a2a $top_source with a2a_port $port_def in u_port0 to u_port3"
else
  export CHECK_TOP=a2a_port
  export CHECK_NETLISTS=$port_netlist
  export CHECK_SPEF=$port_spef
  export CHECK_DATABASE="a2a_port $port_def"
fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

for check in "${checks[@]}"; do
  case $check in
    utilization)
      CHECK_DEF=$port_def run utilization openroad -exit -no_init -threads $threads "$scripts/utilization.tcl"
      ;;
    slvt)
      run slvt python3 "$scripts/slvt_share.py" --top $design $CHECK_NETLISTS
      ;;
    gray_spread)
      for corner in $corners; do
        CHECK_CORNER=$corner CHECK_SDC=$sdc_dir/$design.func.sdc run "gray_spread_$corner" timer gray_spread
      done
      gray_reports="$design=$out/gray_spread"

      # The partition alone goes into the table beside its copies
      if [ "$design" = osuna_a2a ]; then
        for corner in $corners; do
          CHECK_TOP=a2a_port CHECK_NETLISTS=$port_netlist CHECK_SPEF=$port_spef CHECK_LIBS= \
            CHECK_DATABASE="a2a_port $port_def" CHECK_CORNER=$corner CHECK_SDC=$sdc_dir/a2a_port.func.sdc \
            run "gray_spread_port_$corner" timer gray_spread
        done
        gray_reports="a2a_port=$out/gray_spread_port $gray_reports"
      fi

      run gray_report python3 "$scripts/gray_report.py" --run "${RUN_NAME:-unnamed}" \
        --commit "${RUN_COMMIT:-$(git -C "$root" describe --always --dirty)}" \
        --output "${GRAY_TABLE:-$out/gray_buses.rst}" $gray_reports
      ;;
    clock_tree)
      for corner in $corners; do
        CHECK_CORNER=$corner CHECK_SDC=$sdc_dir/$design.func.sdc run "clock_tree_$corner" timer clock_tree
      done
      ;;
    flat_timing)
      if [ "$design" != osuna_a2a ]; then
        echo "FAIL flat_timing: only the top holds partition copies" | tee -a "$summary"
        failed=$((failed + 1))
        continue
      fi
      flat_modes=${FLAT_MODES:-func shift}

      for mode in $flat_modes; do
        for corner in $corners; do
          CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$sdc_dir/$design.$mode.sdc \
            CHECK_PARTITION_SDC=$sdc_dir/a2a_port.$mode.sdc run "flat_timing_${mode}_$corner" timer flat_timing
        done
      done

      # The same top read from its DEF with the partition's timing views, as
      # sign-off reads it, against each flat report
      for mode in $flat_modes; do
        for corner in $corners; do
          CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$sdc_dir/$design.$mode.sdc \
            CHECK_DEF=$top_def CHECK_LEFS="$sram_lef $port_lef" CHECK_WORK=$out/export \
            CHECK_LIBS="$sram_lib $(dirname "$port_lef")/a2a_port_$corner.lib" \
            CHECK_FLAT_REPORT=$out/flat_timing_${mode}_$corner.txt \
            run "view_flat_${mode}_$corner" openroad -exit -no_init -threads $threads "$scripts/view_flat.tcl"
        done
      done
      ;;
    clock_slew)
      for mode in func shift; do
        for corner in $corners; do
          CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$sdc_dir/$design.$mode.sdc \
            run "clock_slew_${mode}_$corner" timer clock_slew
        done
      done
      ;;
    xcheck)
      rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$level.json")
      run xcheck_rtl make -C "$root" --no-print-directory -f tools/xcheck.mk xcheck-rtl XCHECK_OUT="$out/xcheck" \
        XCHECK_RTL="$rtl"
      netlists=${XCHECK_NETLISTS:-}
      if [ -z "$netlists" ] && [ -f "$build/$level/synth/synth.v" ] && [ -f "$build/a2a_port/synth/synth.v" ]; then
        netlists="$build/$level/synth/synth.v $build/a2a_port/synth/synth.v"
      fi
      if [ -n "$netlists" ]; then
        run xcheck_netlist make -C "$root" --no-print-directory -f tools/xcheck.mk xcheck-netlist \
          XCHECK_OUT="$out/xcheck" XCHECK_NETLISTS="$netlists"
      else
        echo "FAIL xcheck_netlist: no synthesized netlist of both levels" | tee -a "$summary"
        failed=$((failed + 1))
      fi
      ;;
    *)
      echo "FAIL $check: no such check" | tee -a "$summary"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed" | tee -a "$summary"
[ $failed -eq 0 ]
