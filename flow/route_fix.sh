#!/bin/bash
# ============================================================================
# route_fix.sh
# Reroute stage: rounds on the violations left, each run again on pins
# without access
# ============================================================================
set -u
. flow/access_retry.sh

out=$OUT
rounds=3
rm -f "$out"/6_route_fix_*.odb "$out"/6_route_fix_*_drc.rpt "$out"/6_route_fix_*.log
for round in $(seq 1 $rounds); do
    access_retry "route fix round $round" "$out/6_route_fix_$round" flow/route_fix.tcl \
        ROUTE_FIX_ROUND=$round
    status=$?
    if [ $status -eq 0 ]; then
        cp "$access_log" "$out/6_route_fix.log"
        cp "$out/6_route_fix_$round.odb" "$out/6_route_fix.odb"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        exit 1
    fi
    echo "route fix round $round: $(grep -o '[0-9]* router violations left' "$access_log")"
done
echo "route fix: violations left after $rounds rounds, see $out/6_route_fix_${rounds}_drc.rpt"
exit 1
