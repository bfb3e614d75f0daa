#!/bin/bash
# Routes in turn, one at a time
repeat=/var/cache/psephite/repeat
cd $repeat

# Wait for the route before
while [ ! -f $repeat/route2/eco.odb ] || pgrep -f "route.sh route2" > /dev/null; do
  sleep 30
done
echo "queue: route2 done $(date +%T)"

# Route each regenerated input
scripts/route.sh routeA $repeat/prefixA/eco_placed.odb > routeA.out 2>&1
scripts/route.sh routeB $repeat/prefixB/eco_placed.odb > routeB.out 2>&1
echo "queue: done $(date +%T)"
