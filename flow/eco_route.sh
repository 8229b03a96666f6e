#!/bin/bash
# ============================================================================
# eco_route.sh
# ECO reroute, run again on pins without access
# ============================================================================
set -u

out=$OUT
pins=""
for attempt in 1 2 3 4 5 6; do
    log=$out/6_eco_route.$attempt.log
    if ROUTE_FIX_PINS="$pins" $OPENROAD -exit -no_init -threads $THREADS flow/eco_route.tcl > "$log" 2>&1; then
        cp "$log" "$out/6_eco_route.log"
        exit 0
    fi
    found=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
    if [ -z "$found" ]; then
        tail -20 "$log"
        exit 1
    fi
    echo "eco route attempt $attempt: no access point on $found"
    pins="$pins $found"
done
echo "eco route: pins still without access after $attempt attempts"
exit 1
