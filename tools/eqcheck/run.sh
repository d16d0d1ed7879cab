#!/usr/bin/env bash
# ============================================================================
# run.sh : eqcheck proof of a netlist against the RTL
# ============================================================================

set -euo pipefail

here=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The layout's clock tree and repair also place SLVT cells, which synthesis
# does not use
libraries=()
for vt in $(printf '%s\n' $SYNTH_VT SLVT | awk '!seen[$0]++'); do
  for group in INVBUF SIMPLE AO OA SEQ; do
    for file in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      libraries+=("$file")
    done
  done
done
for file in ${EQ_MACRO_LIBS:-}; do
  libraries+=("$file")
done

# ----------------------------------------------------------------------------
# Reference, netlist and hints
# ----------------------------------------------------------------------------

lib_options=()
for file in "${libraries[@]}"; do
  lib_options+=(--lib "$file")
done

# Outputs that only the netlist drives (the stitched scan outputs, which the
# RTL ties low) are taken off both sides.
remove_options=()
port_options=()
for port in ${EQ_REMOVED_OUTPUTS:-}; do
  remove_options+=(--remove-port "$port")
  port_options+=(--port "$port")
done

"$GATESYN" ref --top "$EQ_TOP" "${lib_options[@]}" --threads "$EQ_THREADS" "${remove_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" $EQ_SOURCES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

python3 "$here/remove_outputs.py" --top "$EQ_TOP" "${port_options[@]}" "$EQ_NETLIST" "$work/in/net.v"
cp -r "$(realpath "$EQ_STAGES")" "$work/in/stages"

# An x in the RTL lets any value pass only where the findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

quote() {
  local first=1
  for word in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
}

sed -e "s|@TOP@|$EQ_TOP|" \
    -e "s|@LIBRARIES@|$(quote "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quote $EQ_CLOCKS)|" \
    -e "s|@CONSTANTS@|$EQ_CONSTANTS|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$EQ_THREADS|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof: 2 means no answer, which may hide a real fault.
cd "$work"
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "Equivalence not proved (exit $status), see $work/run.log"
fi
exit $status
