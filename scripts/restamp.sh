#!/usr/bin/env bash
# Marks each built stage as current when its inputs hold what it was built from. A fresh checkout
# gives every source a new date, and make would otherwise rebuild the whole flow. Start one make at a
# time: a second one touches these dates while the first compares them, and the first may then
# rebuild, and on being stopped delete, a routed database.
build=${1:-build}
for target in synth.odb floorplan.odb macros.odb pins.odb pdn.odb global_place.odb place.odb \
  cts_shift.odb global_route.odb route.odb eco.odb final.odb final.gds; do
  stamp=$build/stamps/$target.sha256
  if [ -e "$build/$target" ] && [ -e "$stamp" ] && sha256sum --check --status "$stamp" 2> /dev/null; then
    touch "$build/$target"
  fi
done
