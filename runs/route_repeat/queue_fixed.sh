#!/bin/bash
# Route the input of the name-ordered stage after routeB
repeat=/var/cache/psephite/repeat
cd $repeat

# Wait for routeB
while ! grep -q "^queue: done" queue.out; do
  sleep 30
done
echo "queue: routeB done $(date +%T)"

# Route the name-ordered input
scripts/route.sh routeF $repeat/prefixF1/eco_placed.odb > routeF.out 2>&1
echo "queue: done $(date +%T)"
