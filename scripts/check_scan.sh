#!/usr/bin/env bash
# Scan shift simulation of a gate netlist in Icarus Verilog.
#   scripts/check_scan.sh [NETLIST]                 shift through every chain of NETLIST (build/final.v)
#   scripts/check_scan.sh --inject SED [NETLIST]    the same on a copy edited by the sed script SED
set -u
cd "$(dirname "$0")/.."

inject=""
if [ "${1:-}" = "--inject" ]; then
  inject=${2:?sed script}
  shift 2
fi
netlist=${1:-build/final.v}
chains=16

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
out=$(dirname "$netlist")/scan_sim
mkdir -p "$out"

if [ -n "$inject" ]; then
  [ -s "$inject" ] || fail "no sed script $inject"
  sed -f "$inject" "$netlist" > "$out/injected.v" || fail "sed script $inject does not run"
  # An injection that changes nothing proves nothing, so it must not look like a caught fault.
  if cmp -s "$netlist" "$out/injected.v"; then
    echo "the injection $inject changes nothing in $netlist"
    exit 0
  fi
  netlist=$out/injected.v
fi

width=$(grep -Eo 'output +\[([0-9]+):0\] +scan_out;' "$netlist" | grep -Eo '[0-9]+' | head -1)
[ "${width:-}" = $((chains - 1)) ] || fail "scan_out has $((${width:--1} + 1)) bits, $chains chains expected"
scan_flops=$(grep -Ec '^ *SDFH' "$netlist")
[ "$scan_flops" -gt 0 ] || fail "no scan flop in $netlist"

# Cell models for every Vt from the kit's RVT set. Their timing sections only slow Icarus, so they
# are cut, and the flops' delayed inputs are tied to the pins. A flop's output gets 10 ps, so that a
# register behind a deeper clock tree still takes the old value of its scan input.
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$out/cells.v
: > "$cells"
for vt in R L SL; do
  for file in "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cell_dir"/empty.v; do
    [ -s "$file" ] || fail "no cell models $file"
    primitives=""
    [ $vt = R ] || primitives='/^primitive/,/^endprimitive/d'
    sed -E -e "$primitives" -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' -e 's/delayed_//g' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #0.01 (\2, int_fwire_\3);/' "$file"
  done >> "$cells"
done

# A pattern 64 bits longer than a balanced core chain
cycles=$(( scan_flops / (chains - 1) + 64 ))

start=$(date +%s)
if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" \
    models/*.sv "$cells" > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | head -20
  fail "Icarus could not build the netlist"
fi
vvp -n "$out/scan.vvp" +cycles=$cycles +scan_flops=$scan_flops > "$out/run.log" 2>&1
cat "$out/run.log"
echo "simulation $(( $(date +%s) - start )) s"
grep -q "^SCAN PASS" "$out/run.log" || fail "see $out/run.log"
echo "SCAN PASS"
