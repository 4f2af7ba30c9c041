#!/bin/sh
# ==============================================================================
# platform.sh : run-time ASAP7 set-up with project routing and cell rules
# ==============================================================================
# Usage: platform.sh OUTPUT_DIR
set -eu

kit=$FLOW_HOME/platforms/asap7
out=$1

rm -rf "$out"
mkdir -p "$out"
cp -as "$kit/." "$out/"
rm "$out/config.mk"

# ---- don't-use cells and signal layers
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
# M8 and M9 carry power only, so the top signal layer is fixed at M7.
grep -q '^export DONT_USE_CELLS *+= SDF\* ICG\*$' "$kit/config.mk"
grep -q '^export MAX_ROUTING_LAYER *?= M7$'        "$kit/config.mk"

sed -e 's/^export DONT_USE_CELLS *+= SDF\* ICG\*$/export DONT_USE_CELLS          += SDF* ICG* DFFHQx4_ASAP7*/' \
    -e 's/^export MAX_ROUTING_LAYER *?= M7$/export MAX_ROUTING_LAYER       = M7/' \
    "$kit/config.mk" > "$out/config.mk"

echo "platform: $out"
