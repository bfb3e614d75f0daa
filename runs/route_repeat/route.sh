#!/bin/bash
# Incremental route repeat
set -euo pipefail

name=$1
repeat=/var/cache/psephite/repeat
folder=$repeat/$name

# Lay out the route folder
mkdir -p $folder/logs $folder/cells
cp /var/cache/psephite/rel11_build/flow/cells/* $folder/cells/
ln -sfn $repeat/lib $folder/lib
cp ${2:-$repeat/eco_placed.odb} $folder/eco_placed.odb
md5sum $folder/eco_placed.odb

# Route with the release script at the flow's 8 threads
unset FLOW_THREADS
echo "route $name: started $(date +%T)"
cd /work/main
start=$(date +%s)
FLOW_DIR=$folder openroad -no_init -exit $repeat/scripts/eco_route_incremental.tcl \
  > $folder/logs/eco_route_incremental.log 2>&1 || echo "route $name: openroad exit $?"
echo "route $name: ended $(date +%T) after $(( $(date +%s) - start )) s"
grep -E "^eco:|Total wire length = |Number of violations" $folder/logs/eco_route_incremental.log || true
md5sum $folder/eco.odb $folder/eco.spef || echo "route $name: no result"
