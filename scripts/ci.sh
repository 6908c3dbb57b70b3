#!/usr/bin/env bash
# Continuous integration checks
#
# Each step prints its own progress. A step that cannot run counts as failed.
# Steps of one group run side by side, each with its own log, which is
# printed once the group ends.
set -u
cd "$(dirname "$0")/.."

export HOME="${HOME:-/tmp/c2c-ci-home}"
mkdir -p "$HOME" build build/ci/logs
threads="${CI_THREADS:-8}"
passed=0
failed=0
failed_steps=""

# Run one named step and count its result
step() {
  local name=$1
  shift
  echo "=== step ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="${failed_steps} ${name}"
    echo "=== step ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Run named steps side by side: group NAME:COMMAND ...
group() {
  local names=() pids=() entry name start=$SECONDS
  for entry in "$@"; do
    name=${entry%%:*}
    names+=("$name")
    ( step "$name" bash -c "${entry#*:}" ) > "build/ci/logs/${name}.log" 2>&1 &
    pids+=($!)
  done
  local index
  for index in "${!names[@]}"; do
    wait "${pids[$index]}"
    cat "build/ci/logs/${names[$index]}.log"
    if grep -q "^=== step ${names[$index]}: pass" "build/ci/logs/${names[$index]}.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failed_steps="${failed_steps} ${names[$index]}"
    fi
  done
  echo "=== group of ${#names[@]} steps: $((SECONDS - start)) s"
}

# Full-size flow through routing and the hand-off views: the slice, then
# both blocks side by side
step flow make -j2 ci-flow THREADS="$threads"

# Sign-off on sources: lock, design description and bench at every level,
# mutants and coverage at both blocks, whose RTL holds every module, and the
# early sign-off of each level's placed design, all side by side. The
# blocks' configurations read the bump points that their power grid steps
# write. The mutant runs are the longest steps, so they get the most threads.
block_threads=$(((threads * 5 + 7) / 8))
level_threads=$(((threads * 3 + 7) / 8))
group \
  "signoff-top8-sources:signoff run signoff/c2c_top8.toml -j $block_threads --only lock,design,bench,mutants,coverage --out build/ci/signoff_top8_sources" \
  "signoff-top-sources:signoff run signoff/c2c_top.toml -j $block_threads --only lock,design,bench,mutants,coverage --out build/ci/signoff_top_sources" \
  "signoff-slice-sources:signoff run signoff/c2c_slice.toml -j $level_threads --only lock,design,bench --out build/ci/signoff_slice_sources" \
  "early:signoff run signoff/c2c_slice.toml -j $level_threads --early build/c2c_slice/3_place.def --out build/ci/early_slice && signoff run signoff/c2c_top.toml -j $level_threads --early build/c2c_top/5_place.def --out build/ci/early_top && signoff run signoff/c2c_top8.toml -j $level_threads --early build/c2c_top8/5_place.def --out build/ci/early_top8"

# Placed designs against the floorplan, scan and pin targets, placed slack
# and routed slack and router faults against the open items
step floorplan-check make check-floorplan
step slack-check make check-slack check-slack8
step route-check make check-route

# Last netlist of each level against the RTL, scan shift through every chain
# of the routed slice, the reset run in four states at both blocks, and every
# reset at every offset of each crossing, on three seeds, at both blocks
group \
  "equivalence:make equivalence equivalence-top8" \
  "scan-shift:make scan-shift" \
  "reset-x:make reset-x reset-x8" \
  "reset-sweep:make reset-sweep" \
  "reset-sweep8:make reset-sweep8"

# Slice timing views against flat timing of the routed slice, top ports
# over their slice pins, placed cells by class
step check-views make check-views
step check-ports make check-ports check-ports8
step cell-classes make cell-classes cell-classes8

# Each own check on a bad input
step selftests make check-floorplan-selftest check-ports-selftest check-ports8-selftest check-views-selftest \
  place-top-slack-selftest place-top-slack-selftest8 cell-classes-selftest cell-classes8-selftest

echo "failed steps:${failed_steps:- none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
