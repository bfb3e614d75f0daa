#!/bin/bash
# Repair after routing again, up to the route input
set -uo pipefail

name=$1
repeat=/var/cache/psephite/repeat
folder=$repeat/$name

# Lay out the folder with the release build's routed database
mkdir -p $folder/logs $folder/cells
cp /var/cache/psephite/rel11_build/flow/cells/* $folder/cells/
ln -sfn $repeat/lib $folder/lib
cp /var/cache/psephite/rel11_build/flow/routed.odb $folder/routed.odb
md5sum $folder/routed.odb /var/cache/psephite/rel11_build/flow/routed.odb

# Run the stage up to eco_placed.odb at the flow's 8 threads
unset FLOW_THREADS
echo "prefix $name: started $(date +%T)"
cd /work/main
start=$(date +%s)
FLOW_DIR=$folder openroad -no_init -exit $repeat/scripts/${PREFIX_SCRIPT:-eco_prefix.tcl} > $folder/logs/eco.log 2>&1 \
  || echo "prefix $name: openroad exit $?"
echo "prefix $name: ended $(date +%T) after $(( $(date +%s) - start )) s"
grep -E "^eco: (extracted|repaired|hold round|[0-9]+ (cells|kept|drivers))" $folder/logs/eco.log
md5sum $folder/eco_placed.odb /var/cache/psephite/rel11_build/flow/eco_placed.odb
