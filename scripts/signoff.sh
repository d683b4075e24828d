#!/usr/bin/env bash
# Sign-off of the routed block: the signoff command, then the project's own checks. An own check
# that fails is open when signoff/pending lists its name, and a failure otherwise.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs
jobs=${JOBS:-15}
status=0

# RECORD=1 writes the run's figures to runs/signoff.csv, after a change that moves them.
signoff run signoff/komarom_bank.toml --out build/signoff/komarom_bank -j "$jobs" ${RECORD:+--record} 2>&1 |
  tee build/logs/signoff.log
verdict=$(tail -n 1 build/logs/signoff.log)
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac

own() {
  local name=$1
  shift
  if "$@" > "build/logs/own-$name.log" 2>&1; then
    echo "PASS $name"
  elif grep -q "^$name[[:space:]]" signoff/pending; then
    echo "OPEN $name (listed in signoff/pending)"
  else
    echo "FAIL $name, log build/logs/own-$name.log"
    status=1
  fi
}

own reset_x scripts/check_reset_x.sh
own scan_shift make --no-print-directory check-scan
own utilization make --no-print-directory check-utilization
own slvt_share make --no-print-directory check-slvt
own clock_tree make --no-print-directory check-clock-tree

# Each own check must fail on its bad input.
own reset_x_bad scripts/check_reset_x.sh --inject tests/cases/reset_x_ring_out_valid.patch
own scan_shift_bad make --no-print-directory check-scan-bad
own targets_bad make --no-print-directory check-targets-bad

echo "signoff: $verdict"
exit $status
