#!/bin/sh
# Model checks of receive reassembly. "run.sh" checks every configuration, "run.sh faults" seeds
# each fault once and expects its check to fail. BUILD and THREADS may be set by the caller.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
threads=${THREADS:-3}
limit=300
mode=${1:-check}
mkdir -p "$build"
failures=0

# check NAME MODEL EXPECT MESSAGE SED...
# EXPECT is pass or fail, MESSAGE a text that a failing run must print.
check() {
  name=$1
  model=$2
  expect=$3
  message=$4
  shift 4
  source="$build/$name.m"
  cp "$here/$model" "$source"
  for expression in "$@"; do
    sed -i -e "$expression" "$source"
  done
  deadlock=stuttering
  if [ "$model" = reassembly.m ]; then
    deadlock=off
  fi
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$name.c" "$source" \
      > "$build/$name.rumur.log" 2>&1; then
    echo "ERROR $name: rumur failed, see $build/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    echo "ERROR $name: gcc failed, see $build/$name.gcc.log"
    failures=$((failures + 1))
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    result=timeout
  elif grep -q "No error found" "$build/$name.log"; then
    result=pass
  elif grep -q "error(s) found" "$build/$name.log"; then
    result=fail
  else
    result=crash
  fi
  if [ "$result" = "$expect" ] && { [ "$expect" = pass ] || grep -q "$message" "$build/$name.log"; }; then
    echo "OK    $name: $result as expected, ${states:-?} states, ${seconds} s"
  else
    detail=$(grep -m 1 -E "Assertion failed|Invariant|deadlock|liveness" "$build/$name.log")
    echo "ERROR $name: $result, expected $expect ${message:+($message)}, ${seconds} s ${detail}"
    failures=$((failures + 1))
  fi
}

set_constant() {
  echo "s/^  $1: .*;/  $1: $2;/"
}

if [ "$mode" = check ]; then
  check reassembly_two_frames reassembly.m pass ""
  check reassembly_partial_frames reassembly.m pass "" "$(set_constant LAST_KEY_COUNT 2)" "$(set_constant CHECK_DRAIN false)"
  check reassembly_one_entry reassembly.m pass "" "$(set_constant ENTRIES 1)" "$(set_constant LAST_KEY_COUNT 2)"
  check pipeline_collide match_pipeline.m pass ""
  check pipeline_reset match_pipeline.m pass "" "$(set_constant RESETS 1)" "$(set_constant DUPLICATES 0)"
  check pipeline_loss match_pipeline.m pass "" "$(set_constant LOSSES 1)" "$(set_constant RECOVERIES 1)" \
    "$(set_constant DUPLICATES 0)"
elif [ "$mode" = faults ]; then
  check fault_duplicate_frees_started reassembly.m fail "reading a frame that is not complete" \
    "$(set_constant FAULT_DUPLICATE_FREES_STARTED true)"
  check fault_retire_before_sweep reassembly.m fail "tagged pages belong" \
    "$(set_constant FAULT_RETIRE_BEFORE_SWEEP true)"
  check fault_skip_context_write reassembly.m fail "frame completes with wrong data" \
    "$(set_constant FAULT_SKIP_CONTEXT_WRITE true)" "$(set_constant DUPLICATES 2)"
  check fault_no_cross_port match_pipeline.m fail "one entry per key" \
    "$(set_constant FAULT_NO_CROSS_PORT true)"
  check fault_no_update_forward match_pipeline.m fail "one entry per key" \
    "$(set_constant FAULT_NO_UPDATE_FORWARD true)"
  check fault_no_add_forward match_pipeline.m fail "merge lost a fragment" \
    "$(set_constant FAULT_NO_ADD_FORWARD true)"
  check fault_no_writeback_forward match_pipeline.m fail "merge lost a fragment" \
    "$(set_constant FAULT_NO_WRITEBACK_FORWARD true)"
  check fault_retire_under_compare match_pipeline.m fail "resolved to a free entry" \
    "$(set_constant FAULT_RETIRE_UNDER_COMPARE true)"
  check fault_no_context_clear match_pipeline.m fail "context inherited" \
    "$(set_constant FAULT_NO_CONTEXT_CLEAR true)" "$(set_constant RESETS 1)" "$(set_constant DUPLICATES 0)"
  check fault_duplicate_ignores_start match_pipeline.m fail "reading a frame that is not complete" \
    "$(set_constant FAULT_DUPLICATE_IGNORES_START true)"
  check fault_no_open_timeout match_pipeline.m fail "deadlock" \
    "$(set_constant FAULT_NO_OPEN_TIMEOUT true)" "$(set_constant LOSSES 1)" "$(set_constant DUPLICATES 0)"
else
  echo "usage: run.sh [check|faults]"
  exit 2
fi

if [ "$failures" -ne 0 ]; then
  echo "model: $failures failed"
  exit 1
fi
echo "model: all as expected"
