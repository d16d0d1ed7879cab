#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check the Murphi protocol models
# ============================================================================
#
# Usage: run.sh [BUILD_DIR] [RUN...]
# A run passes when its verifier finds no error, invariant or liveness
# violation or deadlock inside the time limit, and reaches every cover
# statement. A run marked with an expected error switches one rule off, and
# passes only when the verifier reports that error.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
shift || true

threads=4
limit=300

# ----------------------------------------------------------------------------
# Runs: name, model, expected error (- for none), constant overrides
# ----------------------------------------------------------------------------

# With several threads the verifier may report either of two traces of one
# fault, so an expected error can list alternatives separated by |. A run
# that needs more time than the common limit gives its own as limit=SECONDS.

runs=(
  "link_restart        link   -  RESETS=2 FAULTS=0 SYNC_RUN=1"
  "link_faults         link   -  RESETS=0 FAULTS=3"
  "link_mixed          link   -  RESETS=1 FAULTS=1 SYNC_RUN=1"
  "link_both           link   -  CHUNKS_B=2 RESETS=0 FAULTS=0"
  "link_settle_r       link   -  RESETS=1 FAULTS=0 PROGRESS=true"
  "link_settle_f       link   -  RESETS=0 FAULTS=1 PROGRESS=true"
  "link_renumber_each  link   -  RESETS=2 SYNC_RUN=1 RENUMBER_ONCE=false"
  "slots_receive       slots  -  SEND=false READS=1 BACKPRESSURE=false"
  "slots_hold          slots  -  SEND=false STAGING=false CHECK_FAILS=false"
  "slots_settle        slots  -  SEND=false READS=1 CHECK_FAILS=false BACKPRESSURE=false CORE_RESET=false PROGRESS=true"
  "slots_hold_settle   slots  -  SEND=false STAGING=false CHECK_FAILS=false BACKPRESSURE=false CORE_RESET=false PROGRESS=true"
  "slots_send          slots  -  RECEIVE=false CORE_RESET=false PROGRESS=true"
  "link_open_request   link   header_finds_no_reserved_slot  RESETS=1 LANE_RESETS=false RESTART_WORDS_ONLY=false"
  "link_plain_request  link   acknowledge_of_a_frame_that_was_never_sent|running_ends_agree_on_the_numbering  RESETS=2 HOLD_FOR_RENUMBER=false"
  "link_drop_unsent    link   renumber_dropped_a_chunk_that_was_never_sent  RESETS=1 DROP_SENT_ONLY=false"
  "link_reset_clears   link   acknowledge_of_a_frame_that_was_never_sent  RESETS=2 RESETS_KEEP_RENUMBER=false"
  "link_clear_in_run   link   renumber_dropped_chunks_although_the_peer_kept_its_state  RESETS=3 SYNC_RUN=1 CLEAR_RENUMBER_ON_EXIT=false"
  "link_no_guard       link   running_ends_agree_on_the_numbering|header_finds_no_reserved_slot  RESETS=2 REQUEST_GUARD=false"
  "slots_no_lock       slots  read_overtakes_a_staged_word_of_its_slot  SEND=false READ_INTERLOCK=false"
  "slots_no_hold       slots  slot_reused_while_a_protected_read_of_it_is_unfinished  SEND=false STAGING=false RELEASE_12=false"
  "slots_due_once      slots  counted_release_kept_until_it_takes_effect  SEND=false STAGING=false DUE_WAITS=false"
  "slots_due_kept      slots  slot_freed_twice_for_one_fill  SEND=false STAGING=false DUE_DROPPED=false"
  "slots_hold_reads5     slots  -  SEND=false STAGING=false CHECK_FAILS=false READS=5 SLOTS=3 limit=2400"
  "slots_no_hold_reads5  slots  slot_reused_while_a_protected_read_of_it_is_unfinished  SEND=false STAGING=false RELEASE_12=false READS=5 SLOTS=3"
  "slots_due_once_reads5 slots  counted_release_kept_until_it_takes_effect  SEND=false STAGING=false DUE_WAITS=false READS=5 SLOTS=3"
  "slots_due_kept_reads5 slots  slot_freed_twice_for_one_fill  SEND=false STAGING=false DUE_DROPPED=false READS=5 SLOTS=3"
)

selected=("$@")

command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$build"

passed=0
failed=0
for entry in "${runs[@]}"; do
  read -r name model expect overrides <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    continue
  fi
  echo "=== $name"

  # Constants are set by rewriting their declaration lines
  source_file=$build/$name.m
  cp "$here/$model.m" "$source_file"
  run_limit=$limit
  for setting in $overrides; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$key" = limit ]; then
      run_limit=$value
      continue
    fi
    grep -q "^  $key *: " "$source_file" || { echo "FAIL $name (no constant $key)"; exit 1; }
    sed -i "s/^\(  $key *: *\)[^;]*;/\1$value;/" "$source_file"
  done

  if ! rumur --threads $threads --deadlock-detection stuttering --pack-state off \
       --output "$build/$name.c" "$source_file" > "$build/$name.gen.log" 2>&1; then
    cat "$build/$name.gen.log"
    echo "FAIL $name (verifier not generated)"
    failed=$((failed + 1))
    continue
  fi
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  log=$build/$name.log
  start=$(date +%s)
  status=0
  timeout $run_limit "$build/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)
  found=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name (over $run_limit s)"
    failed=$((failed + 1))
  elif [ "$expect" = "-" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name ($states, $seconds s)"
      passed=$((passed + 1))
    else
      sed -n '/error trace for the error/,$p' "$log" | head -400
      grep 'not hit' "$log" || true
      echo "FAIL $name (exit $status: $found)"
      failed=$((failed + 1))
    fi
  else
    matched=false
    IFS='|' read -ra choices <<< "$expect"
    for choice in "${choices[@]}"; do
      if [[ "$found" == *"${choice//_/ }"* ]]; then
        matched=true
      fi
    done
    if [ $status -ne 0 ] && $matched; then
      echo "PASS $name (finds: $found, $states, $seconds s)"
      passed=$((passed + 1))
    else
      echo "FAIL $name (expected '${expect//_/ }', exit $status: $found)"
      failed=$((failed + 1))
    fi
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
