#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of both levels from their final layouts
# ============================================================================

set -uo pipefail

usage() {
  echo "usage: $0 BUILD OUT [a2a_port=RUN] [osuna_a2a=RUN]"
  exit 2
}
[ $# -ge 2 ] || usage
build=$(realpath "$1")
final_out=$(realpath -m "$2")
shift 2
declare -A runs=([a2a_port]=- [osuna_a2a]=-)
for pair in "$@"; do
  [[ $pair =~ ^(a2a_port|osuna_a2a)=([A-Za-z0-9._-]+)$ ]] || usage
  runs[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
constraints=$(realpath "${HANDOFF_CONSTRAINTS:-$root/constraints}")
work=$final_out.work
threads=${HANDOFF_THREADS:-2}
python=${PYTHON:-python3}
sessions=${HANDOFF_SESSIONS:-2}

levels=(a2a_port osuna_a2a)
declare -A design=([a2a_port]=a2a_port [osuna_a2a]=osuna_a2a)
modes=(func shift)
partition_views=$build/a2a_port/abstract
sram_lib=$platform/lib/NLDM/fakeram_256x128.lib
sram_lef=$platform/lef/fakeram_256x128.lef

# OUT is replaced whole, so it must be new or a former hand-off, and must
# hold neither the build nor the project
for kept in "$build" "$root"; do
  case "$kept/" in
    "$final_out/"*) echo "$final_out contains $kept: give a folder of its own"; exit 2 ;;
  esac
done
if [ -e "$final_out" ] && [ ! -f "$final_out/MANIFEST" ]; then
  echo "$final_out exists and is no former hand-off (no MANIFEST): give a new folder"
  exit 2
fi

# The views are gathered in a staging folder, which becomes OUT once every
# check has passed. An older hand-off is removed first, so that a failed
# run leaves none behind that could be taken for current.
rm -rf "$final_out" "$work"
out=$work/stage
mkdir -p "$out" "$work/logs" "$work/sdc" || exit 1
checks=$work/checks.txt
: > "$checks"
manifest=()

fail() {
  echo "FAIL $*" | tee -a "$checks"
  echo "Hand-off stopped, partial views in $out"
  exit 1
}

pass() {
  echo "PASS $*" | tee -a "$checks"
}

# SOURCE FILE LEVEL VIEW CORNER MODE: copy into the hand-off and list it
deliver() {
  cp "$1" "$out/$2" || fail "copy: $1 to $2"
  manifest+=("$2|$3|$4|$5|$6")
}

same_files() {
  local first=$1 file
  shift
  for file in "$@"; do
    cmp -s "$first" "$file" || return 1
  done
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

declare -A lib_corners spef_corners layouts
for level in "${levels[@]}"; do
  dir=$build/$level
  cell=${design[$level]}

  # A level is handed off only once its layout, GDS and views are complete
  for stage in final gds abstract; do
    stamp=$(compgen -G "$dir/stamps/$stage-*")
    [ -n "$stamp" ] || fail "inputs: $dir/stamps has no $stage stamp"
  done
  layouts[$level]=$(basename "$(compgen -G "$dir/stamps/final-*")")

  for file in final.gds final.def final.v flow.sdc abstract/$cell.lef \
              reports/scan_chains.txt reports/scan_order.txt; do
    [ -f "$dir/$file" ] || fail "inputs: $dir/$file is missing"
  done
  for mode in "${modes[@]}"; do
    [ -f "$constraints/$cell.$mode.sdc" ] || fail "inputs: $constraints/$cell.$mode.sdc is missing"
  done

  corners=()
  for corner in slow typical fast; do
    [ -f "$dir/abstract/${cell}_$corner.lib" ] && corners+=("$corner")
  done
  for corner in slow fast; do
    [[ " ${corners[*]} " == *" $corner "* ]] || fail "inputs: $dir/abstract/${cell}_$corner.lib is missing"
  done
  lib_corners[$level]="${corners[*]}"

  corners=()
  for corner in slow typical fast; do
    [ -f "$dir/final_$corner.spef" ] && corners+=("$corner")
  done
  [ ${#corners[@]} -gt 0 ] || fail "inputs: $dir has no final_CORNER.spef"
  spef_corners[$level]="${corners[*]}"

  # The layout's constraints begin with the functional SDC, less the line
  # that holds scan_en, which the flow leaves free. That the views, GDS and
  # shift SDC belong to this layout is held by make's content keys.
  grep -v -x 'set_case_analysis 0 \[get_ports scan_en\]' "$constraints/$cell.func.sdc" > "$work/$level.func.expected"
  head -n "$(wc -l < "$work/$level.func.expected")" "$dir/flow.sdc" | cmp -s - "$work/$level.func.expected" \
    || fail "constraints: $constraints/$cell.func.sdc is not the SDC that the $level layout was made with"
done
pass "layouts ${layouts[a2a_port]} and ${layouts[osuna_a2a]}"
pass "functional SDC of every level the one that its layout read"

# The top read the partition's views from its floorplan on, and merged the
# partition's GDS into its own. Both come from the partition's build
# folder, whose stamps make checks before the top's.
(cd "$partition_views" && sha256sum a2a_port.lef a2a_port_*.lib) > "$work/partition_views.sha256"

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners' SPEF files are
# alike where the flow copied its one extraction
for level in "${levels[@]}"; do
  dir=$build/$level
  cell=${design[$level]}
  mkdir -p "$out/$level"

  deliver "$dir/final.gds" "$level/$level.gds" $level GDS - -
  deliver "$dir/abstract/$cell.lef" "$level/$level.lef" $level LEF - -
  for corner in ${lib_corners[$level]}; do
    deliver "$dir/abstract/${cell}_$corner.lib" "$level/${level}_$corner.lib" $level Liberty $corner -
  done
  deliver "$dir/final.v" "$level/$level.v" $level netlist - -
  for corner in ${spef_corners[$level]}; do
    deliver "$dir/final_$corner.spef" "$level/${level}_$corner.spef" $level SPEF $corner -
  done

  # The chain reports date from the clock tree, and routing repairs the
  # links after it, so they must still match the final netlist's chains.
  trace_log=$work/logs/scan_$level.log
  "$python" "$root/flow/scan_trace.py" "$dir/final.v" --order "$dir/reports/scan_order.txt" \
    --summary "$dir/reports/scan_chains.txt" > "$trace_log" 2>&1 \
    || fail "scan $level: $(tail -n 1 "$trace_log" | sed 's/^scan_trace: //')"
  pass "scan $level: $(tail -n 1 "$trace_log" | sed "s/^$level: //")"
  deliver "$dir/reports/scan_chains.txt" "$level/${level}_scan_chains.txt" $level scan - -
  deliver "$dir/reports/scan_order.txt" "$level/${level}_scan_order.txt" $level scan - -
done

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A corner without an extraction of its own takes the level's one
# extraction, where every corner's file holds the same
level_spef() {
  local level=$1 corner=$2 spefs=() other
  if [ -f "$build/$level/final_$corner.spef" ]; then
    echo "$build/$level/final_$corner.spef"
    return
  fi
  for other in ${spef_corners[$level]}; do
    spefs+=("$build/$level/final_$other.spef")
  done
  same_files "${spefs[@]}" && echo "${spefs[0]}"
}

# The writer's log may hold the kit's LEF and Liberty notes and nothing else
writer_log_clean() {
  local kit="${platform//./\\.}/lib/NLDM/[^ ]+ line [0-9]+, timing group from output port\."
  ! grep -v -E "^\[INFO ODB-0227\] LEF file: |^\[INFO ODB-0394\] Duplicate site |^\[WARNING STA-1212\] $kit\$" "$1" \
    | grep -q .
}

# LEVEL MODE CORNER: the committed SDC resolved on the final layout
write_sdc() {
  local level=$1 mode=$2 corner=$3 lefs="" libs="" spef status
  local name=${level}_${mode}_$corner
  local log=$work/logs/write_$name.log
  spef=$(level_spef $level $corner)
  if [ -z "$spef" ]; then
    echo "FAIL write $name: no extraction for the $corner corner" > "$work/sdc/$name.status"
    return
  fi
  if [ ${design[$level]} = osuna_a2a ]; then
    lefs="$sram_lef $partition_views/a2a_port.lef"
    libs="$sram_lib $partition_views/a2a_port_$corner.lib"
  fi
  PLATFORM_DIR=$platform HANDOFF_TOP=${design[$level]} HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
  HANDOFF_LEFS="$lefs " HANDOFF_LIBS="$libs " HANDOFF_NETLIST=$build/$level/final.v \
  HANDOFF_SPEF=$spef HANDOFF_SDC=$constraints/${design[$level]}.$mode.sdc HANDOFF_OUT=$work/sdc/$name.sdc \
    openroad -no_init -no_splash -exit -threads $threads "$root/flow/write_handoff_sdc.tcl" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$work/sdc/$name.sdc" ]; then
    echo "FAIL write $name: timer exit $status, see $log" > "$work/sdc/$name.status"
  elif ! writer_log_clean "$log"; then
    echo "FAIL write $name: messages beyond the kit's notes, see $log" > "$work/sdc/$name.status"
  else
    echo "PASS write $name: $(grep -c . "$work/sdc/$name.sdc") lines" > "$work/sdc/$name.status"
  fi
}

running=0
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in ${lib_corners[$level]}; do
      if [ $running -ge $sessions ]; then
        wait -n
        running=$((running - 1))
      fi
      write_sdc $level $mode $corner &
      running=$((running + 1))
    done
  done
done
wait

for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in ${lib_corners[$level]}; do
      status=$work/sdc/${level}_${mode}_$corner.status
      [ -f "$status" ] || fail "write ${level}_${mode}_$corner: no result"
      tee -a "$checks" < "$status"
      grep -q '^PASS' "$status" || fail "SDC: the constraints of ${level}_${mode}_$corner were not written"
    done
  done
done

# Corners whose files are the same share one. Otherwise each budget counts
# from the register nearest the mean clock arrival at its own corner, as
# sign-off timed it, and nothing but those reference pins may differ.
declare -A sdc_files
for level in "${levels[@]}"; do
  corners=(${lib_corners[$level]})
  for mode in "${modes[@]}"; do
    written=()
    for corner in "${corners[@]}"; do
      written+=("$work/sdc/${level}_${mode}_$corner.sdc")
    done
    if same_files "${written[@]}"; then
      deliver "${written[0]}" "$level/${level}_$mode.sdc" $level SDC all $mode
      sdc_files[$level/${level}_$mode.sdc]="${corners[*]}"
      continue
    fi
    for file in "${written[@]}"; do
      sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin PIN/g' "$file" > "$file.pins"
    done
    same_files "${written[@]/%/.pins}" \
      || fail "SDC: the $level $mode files of the corners differ in more than their reference pins"
    for corner in "${corners[@]}"; do
      deliver "$work/sdc/${level}_${mode}_$corner.sdc" "$level/${level}_${mode}_$corner.sdc" $level SDC $corner $mode
      sdc_files[$level/${level}_${mode}_$corner.sdc]=$corner
    done
  done
done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each SDC is read at every corner it serves, with nothing but the netlist
# and Liberty of the hand-off and the kit, as an integrator would read it
sdc_failed=0
for file in $(printf '%s\n' "${!sdc_files[@]}" | sort); do
  level=${file%%/*}
  for corner in ${sdc_files[$file]}; do
    name=$(basename "$file" .sdc)
    [[ $name == *_$corner ]] || name+=_$corner
    libraries=()
    if [ ${design[$level]} = osuna_a2a ]; then
      libraries=("$out/a2a_port/a2a_port_$corner.lib" "$sram_lib")
    fi
    PLATFORM_DIR=$platform "$root/flow/check_handoff_sdc.sh" ${design[$level]} $corner "$out/$level/$level.v" \
      "$out/$file" "$work/logs/check_$name.log" "${libraries[@]}" \
      | tee -a "$checks"
    [ "${PIPESTATUS[0]}" -eq 0 ] || sdc_failed=1
  done
done
[ $sdc_failed -eq 0 ] || fail "SDC: at least one hand-off SDC does not read cleanly"

# The partition's views in the hand-off are byte for byte those the top read
(cd "$out/a2a_port" && sha256sum --quiet -c "$work/partition_views.sha256") > "$work/partition_views.txt" 2>&1 \
  || fail "partition views: the hand-off differs from $partition_views ($(head -1 "$work/partition_views.txt"))"
(cd "$partition_views" && sha256sum --quiet -c "$work/partition_views.sha256") > /dev/null 2>&1 \
  || fail "partition views: $partition_views changed during the hand-off"
pass "partition LEF and Liberty identical to the views that the top read"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

column_format='%-36s %-10s %-8s %-8s %s\n'
manifest+=("README|-|text|-|-")
{
  printf "$column_format" file level view corner mode
  for row in "${manifest[@]}"; do
    IFS='|' read -r file level view corner mode <<< "$row"
    printf "$column_format" "$file" "$level" "$view" "$corner" "$mode"
  done
} > "$out/MANIFEST"

spef_text="The kit has one set of extraction rules, so the SPEF files of a level
hold one extraction, which serves every corner (typical too)."
for level in "${levels[@]}"; do
  spefs=()
  for corner in ${spef_corners[$level]}; do
    spefs+=("$out/$level/${level}_$corner.spef")
  done
  same_files "${spefs[@]}" || spef_text="Each corner has an extraction of its own."
done

sdc_text="Each mode has one SDC, which serves every corner of its level."
if compgen -G "$out/*/*_func_*.sdc" > /dev/null || compgen -G "$out/*/*_shift_*.sdc" > /dev/null; then
  sdc_text="Where a file name carries a corner, the mode has one SDC a corner.
Those files differ only in the reference pins of the port budgets, because
each budget counts from the register nearest the mean clock arrival at its
own corner, as sign-off timed it."
fi

run_text() {
  [ "${runs[$1]}" = - ] && echo "layout ${layouts[$1]}" || echo "run ${runs[$1]} (layout ${layouts[$1]})"
}

{
  cat << EOF
Osuna-A2A hand-off views
========================

Osuna-A2A is delivered as the hard block osuna_a2a, which contains four
copies of the link-port partition a2a_port and 16 SRAM banks
(fakeram_256x128). The views of a2a_port come from $(run_text a2a_port),
and those of osuna_a2a from $(run_text osuna_a2a). This folder was written
by make handoff.
MANIFEST gives the level, view, corner and mode of each file, and SHA256SUMS
the checksum of every file but itself.

1. Views
--------

Each level folder contains the GDS, the abstract LEF, one Liberty timing
model a corner, the final netlist, the extracted parasitics of each corner
and the SDC of each mode (func, shift). The Liberty corners are
${lib_corners[a2a_port]// /, } for a2a_port and ${lib_corners[osuna_a2a]// /, } for osuna_a2a, where slow
is the kit's SS corner, typical TT and fast FF. The top's GDS contains the
partitions. The partition's LEF and Liberty are byte for byte the views
that the top was laid out with, which its sign-off also reads.

Each level folder also holds its scan chains, as traced from the final
netlist. Chain k runs from the port scan_in[k] to scan_out[k]: scan_chains
gives its clock, length, head and tail flop, and scan_order the order of
its flops from scan_in on. The top's files list its own chains 0 to 3. Its
chains 4 to 19 are those of the partitions: chain 4 + 4P + k of the top is
chain k of u_portP. The flops shift through their inverting output, so a
bit leaves scan_out inverted once for each flop of its chain.

The standard cells and the SRAM views are the kit's own and are not copied
here. The top needs fakeram_256x128.lef and fakeram_256x128.lib of the
ASAP7 platform, whose Liberty has a typical view only.

$spef_text

2. Constraints
--------------

The SDC files are the committed constraints as the timer resolved them on
the final layout, one session a mode and corner, with the clock tree built.
Every value is literal and the units are stated. No file is sourced and
no procedure is used. The clocks are propagated. A port budget on a clock
that reaches registers of the level names the register clock pin that it
counts from (-reference_pin). The clocks of the top's lane and transmit
ports reach only the partitions, so the budgets on them count from the edge
at the clock port.
$sdc_text

3. Checks
---------

Every SDC was read into a fresh timer session at each corner that it
serves, with only the netlist and Liberty of this folder (for the top, the
partition's Liberty and the SRAM Liberty) and the kit's cells. It had to
give no message at all, and the constraints that the session then held,
written back, had to match the file line for line. The checks and their
results follow.

EOF
  cat "$checks"
} > "$out/README"

(cd "$out" && find . -type f | sed 's|^\./||' | sort | xargs sha256sum) > "$work/SHA256SUMS" \
  || fail "checksums: sha256sum failed"
mv "$work/SHA256SUMS" "$out/SHA256SUMS"

mv "$out" "$final_out" || fail "could not move the views to $final_out"
echo "Hand-off views in $final_out, logs in $work/logs"
