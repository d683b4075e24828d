#!/usr/bin/env bash
# Build the testbench with Verilator and run every bench entry of design.json.
#   scripts/run_bench.sh [--no-build] [plusargs filter ...]
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=${BENCH_OUT:-build/tb/run}
mkdir -p "$out"

# one run at a time in one output folder
exec 9> "$out.lock"
flock 9

build=1
if [ "${1:-}" = "--no-build" ]; then
  build=0
  shift
fi

# file lists: design.json where the repository has one, else the tree as it stands
eval "$(python3 - <<'PY'
import json, os, glob, shlex
if os.path.exists("design.json"):
    d = json.load(open("design.json"))
    rtl = d.get("files") or []
    inc = d.get("inc") or []
    b = d.get("bench") or {}
    tb = b.get("files") or []
    top = b.get("top") or "komarom_tb"
    plus = b.get("plusargs") or []
    defines = (d.get("defines") or []) + (b.get("defines") or [])
else:
    packages = ["rtl/komarom_pkg.sv"] + sorted(f for f in glob.glob("rtl/*_pkg.sv") if f != "rtl/komarom_pkg.sv")
    rtl = packages + sorted(f for f in glob.glob("rtl/*.sv") if f not in packages)
    inc = []
    tb = ["tb/komarom_macro_access_pkg.sv", "tb/komarom_model.sv", "tb/komarom_tb.sv"]
    top = "komarom_tb"
    plus = []
    defines = ["KOMAROM_MACRO_ACCESS"]
if not plus:
    plus = ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=random +seed=2",
            "+test=random +seed=3", "+test=random +seed=4", "+test=races", "+test=datapath", "+test=deadlock", "+test=resets", "+test=ring",
            "+test=bist"]
models = sorted(glob.glob("models/*.sv") + glob.glob("models/*.v"))
print("rtl_files=(%s)" % " ".join(shlex.quote(f) for f in rtl))
print("inc_dirs=(%s)" % " ".join(shlex.quote("-I" + f) for f in inc))
print("tb_files=(%s)" % " ".join(shlex.quote(f) for f in tb))
print("model_files=(%s)" % " ".join(shlex.quote(f) for f in models if f not in rtl))
print("define_args=(%s)" % " ".join(shlex.quote("+define+" + str(x)) for x in defines))
print("bench_top=%s" % shlex.quote(top))
print("plusargs=(%s)" % " ".join(shlex.quote(p) for p in plus))
PY
)"

# kit cells that the RTL may instantiate (clock gate, clock multiplexer)
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_args=()
for f in "$cell_dir"/asap7sc7p5t_*.v; do
  [ -f "$f" ] && cell_args+=(-v "$f")
done

if [ $build = 1 ]; then
  rm -rf "$out/obj"
  if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench_top" -Mdir "$out/obj" "${define_args[@]}" "${inc_dirs[@]}" \
      "${rtl_files[@]}" "${model_files[@]}" "${tb_files[@]}" "${cell_args[@]}" \
      > "$out/build.log" 2>&1; then
    grep -E "%Error|error:" "$out/build.log" | head -20
    echo "build failed, see $out/build.log"
    echo "0 passed, ${#plusargs[@]} failed"
    exit 1
  fi
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${plusargs[@]}"; do
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qxF -- "$entry"; then
    continue
  fi
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/V$bench_top" $entry +period_ns=1.176 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $code = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 "ERROR" "$log"
  fi
  grep "^FIGURE" "$log" | sed 's/^/      /'
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
