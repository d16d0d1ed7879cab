#!/usr/bin/env bash
# ============================================================================
# check_handoff_sdc.sh : hand-off SDC read cleanly with its netlist
# ============================================================================

set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 TOP CORNER NETLIST SDC LOG [LIBERTY ...]"
  exit 2
fi
top=$1
corner=$2
netlist=$3
sdc=$4
log=$5
shift 5
libraries=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
item="$top $corner $(basename "$sdc")"

problems=()
for file in "$netlist" "$sdc" "${libraries[@]}"; do
  [ -f "$file" ] || problems+=("$file is missing")
done
case $corner in
  slow|typical|fast) ;;
  *) problems+=("unknown corner '$corner'") ;;
esac
if [ ${#problems[@]} -gt 0 ]; then
  echo "FAIL $item: ${problems[*]}"
  exit 1
fi

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

# Every command must be an SDC command with literal values. A Tcl variable,
# a sourced file or a procedure would tie the file to a session of ours.
script_lines=$(awk '
  continued { continued = /\\$/; next }
  /^[ \t]*(#|$)/ { next }
  { continued = /\\$/ }
  $1 !~ /^(current_design|create_[a-z_]+|set_[a-z_]+|group_path)$/ { print FNR ": " $0; next }
  /(^|[ \t\[])\$[A-Za-z_:{]|::|at_mean_arrival|mean_clock_arrival/ { print FNR ": " $0 }
' "$sdc" | head -3)
if [ -n "$script_lines" ]; then
  echo "FAIL $item: not plain SDC, first lines: $(echo "$script_lines" | tr '\n' ' ')"
  exit 1
fi

# ----------------------------------------------------------------------------
# Fresh timer session
# ----------------------------------------------------------------------------

mkdir -p "$(dirname "$log")"
readback=${log%.log}.readback.sdc
rm -f "$readback"
PLATFORM_DIR=$platform CHECK_CORNER=$corner CHECK_TOP=$top CHECK_NETLIST=$netlist \
CHECK_SDC=$sdc CHECK_LIBS="${libraries[*]}" CHECK_READBACK=$readback \
  sta -no_splash -no_init -exit -threads 1 "$root/flow/check_handoff_sdc.tcl" > "$log" 2>&1
status=$?

# The kit's own libraries give warning 1212 on some cells, and only before
# the hand-off views are read. Any other line is a finding or unparsed.
kit_warning="^Warning 1212: ${platform//./\\.}/lib/NLDM/[^ ]+ line [0-9]+, timing group from output port\.\$"
verdict=$(awk -v kit="$kit_warning" '
  $0 == "hand-off views" && !views { views = 1; next }
  !views && $0 ~ kit { next }
  views && /^clocks [0-9]+$/ { clocks = $2; next }
  /^(Warning|Error) [0-9]+:/ { codes[$1 " " $2 + 0]++; findings++; if (!first) first = $0; next }
  { unparsed++; if (!other) other = $0 }
  END {
    if (!views) { print "the timer stopped before the hand-off views"; exit }
    if (findings) {
      list = ""
      for (code in codes) list = list (list ? ", " : "") code " x" codes[code]
      print "warnings " list ", first: " first
      exit
    }
    if (unparsed) { print unparsed " unparsed lines, first: " other; exit }
    if (clocks == "") { print "no clock count: the SDC was not read to the end"; exit }
    if (clocks == 0) { print "no clock defined"; exit }
    print "ok " clocks
  }
' "$log")

if [ $status -ne 0 ]; then
  echo "FAIL $item: timer exit $status, $verdict"
  exit 1
fi
if [ "${verdict%% *}" != ok ]; then
  echo "FAIL $item: $verdict"
  exit 1
fi

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

# The session writes back what it holds. Anything dropped or read otherwise
# shows as a difference, the units line and comments aside.
if [ ! -s "$readback" ]; then
  echo "FAIL $item: the timer wrote no read-back constraints"
  exit 1
fi
difference=$(diff <(grep -v -E '^(#|set_units )' "$sdc") <(grep -v '^#' "$readback"))
if [ -n "$difference" ]; then
  echo "FAIL $item: the timer holds other constraints than the file, $(grep -c '^[<>]' <<< "$difference") lines differ, first: $(grep -m1 '^[<>]' <<< "$difference")"
  exit 1
fi

echo "PASS $item: read with no warning and read back unchanged, $(grep -c . "$readback") lines, clocks defined: ${verdict#ok }"
