#!/bin/bash
# Timing of one route at FF and SS
set -uo pipefail

name=$1
repeat=/var/cache/psephite/repeat
if [ "$name" = release ]; then
  source_dir=/var/cache/psephite/rel11_build/flow
else
  source_dir=$repeat/$name
fi
cd /work/main

# Time each corner in a session of its own
for corner in FF SS; do
  echo "time $name: $corner started $(date +%T)"
  TIME_CORNER=$corner TIME_DB=$source_dir/eco.odb TIME_SPEF=$source_dir/eco.spef \
    TIME_OUT=$repeat/$name/time_$corner FLOW_DIR=$repeat/$name \
    openroad -no_init -exit $repeat/scripts/time_corner.tcl > $repeat/$name/time_$corner.log 2>&1 \
    || echo "time $name: $corner session failed"
  grep -E "^time:|^  [-0-9.]+ ps|Error" $repeat/$name/time_$corner.log
done
