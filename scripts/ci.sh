#!/usr/bin/env bash
# Checks run on every landing; prints one line a step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/logs/ci-$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s), log $log:"
    tail -n 20 "$log"
  fi
}

# SRAM Liberty views without power groups, for the signoff steps
step views make views

# function: specification lock, design description, bench runs, coverage and mutants
step function signoff run signoff/komarom_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8

# four-state reset check, and its proof case
step reset-x scripts/check_reset_x.sh
step reset-x-bad scripts/check_reset_x.sh --inject tests/cases/reset_x_ring_out_valid.patch

# bench runs from all-ones and random starts, and their proof case
step reset-start scripts/check_reset_start.sh
step reset-start-bad scripts/check_reset_start.sh --inject tests/cases/reset_start_mesh_out_valid.patch

# flow through global placement, then the floorplan targets and their proof case
step flow make ci-flow
step floorplan-bad make check-floorplan-bad

# constraints and taps on the placed database
step early signoff run signoff/komarom_bank.toml --early build/global_place.odb --out build/signoff/ci-early -j 8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
