#!/usr/bin/env bash
# Four-state reset check of the bank in Icarus Verilog.
#   scripts/check_reset_x.sh                 check the RTL as it stands
#   scripts/check_reset_x.sh --inject PATCH  check a copy of rtl/ with PATCH applied; the check
#                                            must fail, so this exits 0 only when it does
set -u
cd "$(dirname "$0")/.."
out=build/tb/xcheck
mkdir -p "$out"

patch_file=""
if [ "${1:-}" = "--inject" ]; then
  patch_file=${2:?patch file}
fi

rtl_dir=rtl
if [ -n "$patch_file" ]; then
  rm -rf "$out/rtl"
  cp -r rtl "$out/rtl"
  if ! patch -s -d "$out/rtl" -p1 < "$patch_file"; then
    echo "patch $patch_file does not apply"
    exit 1
  fi
  rtl_dir=$out/rtl
fi

files=$(python3 - "$rtl_dir" <<'PY'
import json, os, glob, sys
rtl_dir = sys.argv[1]
if os.path.exists("design.json"):
    files = json.load(open("design.json")).get("files") or []
else:
    packages = ["rtl/komarom_pkg.sv"] + sorted(f for f in glob.glob("rtl/*_pkg.sv") if f != "rtl/komarom_pkg.sv")
    files = packages + sorted(f for f in glob.glob("rtl/*.sv") if f not in packages)
files = [rtl_dir + f[3:] if f.startswith("rtl/") else f for f in files]
models = sorted(glob.glob("models/*.sv") + glob.glob("models/*.v"))
print(" ".join(files + [m for m in models if m not in files]))
PY
)

cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for f in "$cell_dir"/asap7sc7p5t_*.v; do
  cells+=(-l "$f")
done

# shellcheck disable=SC2086
if ! iverilog -g2012 -gno-assertions -o "$out/reset_x.vvp" -s komarom_reset_x_tb $files tb/komarom_reset_x_tb.sv \
    "${cells[@]}" > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | head -20
  echo "X CHECK FAIL: Icarus could not build the design"
  result=2
else
  vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
  cat "$out/run.log"
  if grep -q "^X CHECK PASS" "$out/run.log"; then result=0; else result=1; fi
fi

if [ -n "$patch_file" ]; then
  if [ $result = 2 ]; then
    # A design that does not build shows nothing about the check.
    echo "the design with $patch_file did not build, so the check was not tried"
    exit 1
  fi
  if [ $result = 1 ]; then
    echo "the check caught the fault of $patch_file"
    exit 0
  fi
  echo "the check missed the fault of $patch_file"
  exit 1
fi
[ $result = 0 ]
