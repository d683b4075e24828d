#!/usr/bin/env bash
# Parasitics of the bank for the chip, at SS with maximum RC and at FF with minimum RC
set -euo pipefail

# The kit's extraction rules hold a single RC corner, so the final stage's one extraction serves as
# both. Should the rules gain corners, this stops until each corner is extracted.
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
corners=$(grep -c '^DensityModel' "$rules")
if [ "$corners" -ne 1 ]; then
  echo "error: $rules holds $corners RC corners, and the hand-off copies one extraction" >&2
  exit 1
fi

mkdir -p "$HANDOFF"
for corner in SS FF; do
  cp "$BUILD/final_SS.spef" "$HANDOFF/komarom_bank_$corner.spef"
done
