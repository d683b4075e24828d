#!/usr/bin/env bash
# Bench runs from all-ones and random register starts
set -u
patch_file=""
if [ "${1:-}" = "--inject" ]; then
  patch_file=$(realpath "${2:?patch file}")
fi
cd "$(dirname "$0")/.."
out=$(realpath -m "${RESET_START_OUT:-build/tb/reset_start}")
mkdir -p "$out"

# patched copy of the tree
tree=.
if [ -n "$patch_file" ]; then
  tree=$out/tree
  rm -rf "$tree"
  mkdir -p "$tree/scripts"
  cp -r design.json rtl tb "$tree"/
  if [ -d models ]; then cp -r models "$tree"/; fi
  cp scripts/run_bench.sh "$tree/scripts/"
  if ! patch -s -d "$tree/rtl" -p1 < "$patch_file"; then
    echo "patch $patch_file does not apply"
    exit 1
  fi
fi

# bench entries and clock period
entries=()
if ! settings=$(python3 - <<'PY'
import json, shlex
design = json.load(open("design.json"))
bench = design["bench"]
period = next(c["period_ns"] for c in design["clocks"] if c["port"] == "clk")
print("bench_top=%s" % shlex.quote(bench.get("top") or "komarom_tb"))
print("period=%s" % period)
print("entries=(%s)" % " ".join(shlex.quote(p) for p in bench["plusargs"]))
PY
); then
  echo "RESET START FAIL: no bench entries in design.json"
  exit 1
fi
eval "$settings"
if [ ${#entries[@]} = 0 ]; then
  echo "RESET START FAIL: no bench entries in design.json"
  exit 1
fi

# build
# run_bench.sh builds and then runs only the entries named on its command line, so a name that
# matches no entry leaves just the build.
begin=$(date +%s.%N)
if ! BENCH_JOBS=${BENCH_JOBS:-12} BENCH_OUT=$out/build "$tree/scripts/run_bench.sh" +build-only > "$out/build.txt" 2>&1 \
    || [ ! -x "$out/build/obj/V$bench_top" ]; then
  cat "$out/build.txt"
  echo "RESET START FAIL: the bench did not build"
  exit 1
fi
printf 'build %.0f s\n' "$(echo "$(date +%s.%N) - $begin" | bc)"

# runs, each random start with a seed of its own
passed=0
failed=0
begin=$(date +%s.%N)
for start in ones random; do
  mkdir -p "$out/$start"
  seed=0
  for entry in "${entries[@]}"; do
    seed=$((seed + 1))
    if [ $start = ones ]; then
      start_args="+verilator+rand+reset+1"
    else
      start_args="+verilator+rand+reset+2 +verilator+seed+$seed"
    fi
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log=$out/$start/$name.log
    run_begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 60 "$out/build/obj/V$bench_top" $entry +period_ns="$period" $start_args \
      > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $run_begin" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $code = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
      passed=$((passed + 1))
      printf 'PASS  %-6s %-22s %5.2f s\n' "$start" "$name" "$seconds"
    else
      failed=$((failed + 1))
      reason=$(grep -m 1 "ERROR" "$log")
      printf 'FAIL  %-6s %-22s %5.2f s  %s\n' "$start" "$name" "$seconds" "${reason:-exit $code, last line: $last}"
    fi
  done
done
printf 'runs %.1f s\n' "$(echo "$(date +%s.%N) - $begin" | bc)"
echo "$passed passed, $failed failed"

# An injected fault must make the check fail, so with --inject a failing run is the pass.
if [ -n "$patch_file" ]; then
  if [ $failed -gt 0 ]; then
    echo "the check caught the fault of $patch_file"
    exit 0
  fi
  echo "the check missed the fault of $patch_file"
  exit 1
fi
if [ $failed = 0 ]; then echo "RESET START PASS"; else echo "RESET START FAIL"; fi
[ $failed = 0 ]
