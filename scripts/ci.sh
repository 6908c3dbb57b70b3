#!/usr/bin/env bash
# Continuous integration checks
#
# Each step prints its own progress. A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

export HOME="${HOME:-/tmp/c2c-ci-home}"
mkdir -p "$HOME" build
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

# Full-size flow through routing and the hand-off views at both levels
step flow make -j1 ci-flow THREADS="$threads"

# Sign-off on sources: lock, design description and bench at both levels,
# and mutants and coverage at the top, whose RTL holds every module. They
# follow the flow, because the top's configuration reads the bump points
# that its power grid step writes.
step signoff-slice-sources signoff run signoff/c2c_slice.toml -j "$threads" \
  --only lock,design,bench --out build/ci/signoff_slice_sources
step signoff-top-sources signoff run signoff/c2c_top.toml -j "$threads" \
  --only lock,design,bench,mutants,coverage --out build/ci/signoff_top_sources

# Early sign-off on each level's placed design
step early-slice signoff run signoff/c2c_slice.toml -j "$threads" \
  --early build/c2c_slice/3_place.def --out build/ci/early_slice
step early-top signoff run signoff/c2c_top.toml -j "$threads" \
  --early build/c2c_top/5_place.def --out build/ci/early_top

# Placed design against the floorplan and scan targets
step floorplan-check make check-floorplan

# Placed slack against the open items
step slack-check make check-slack

# Routed slack and router faults against the open items
step route-check make check-route

# Last netlist of each level against the RTL
step equivalence make equivalence

# Scan shift through every chain of the routed slice, and the reset run in
# four states
step scan-shift make scan-shift
step reset-x make reset-x

# Every reset at every offset of each crossing, on three seeds
step reset-sweep make reset-sweep

# Slice timing views against flat timing of the routed slice, top ports
# over their slice pins, placed cells by class
step check-views make check-views
step check-ports make check-ports
step cell-classes make cell-classes

# Each own check on a bad input
step selftests make check-floorplan-selftest check-ports-selftest check-views-selftest place-top-slack-selftest \
  cell-classes-selftest

echo "failed steps:${failed_steps:- none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
