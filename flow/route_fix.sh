#!/bin/bash
# ============================================================================
# route_fix.sh
# Reroute stage: rounds on the violations left, each run again on pins
# without access
# ============================================================================
set -u

out=$OUT
rounds=3
rm -f "$out"/6_route_fix_*.odb "$out"/6_route_fix_*_drc.rpt "$out"/6_route_fix_*.log
for round in $(seq 1 $rounds); do
    pins=""
    for attempt in 1 2 3 4 5 6; do
        log=$out/6_route_fix_$round.$attempt.log
        ROUTE_FIX_ROUND=$round ROUTE_FIX_PINS="$pins" \
            $OPENROAD -exit -no_init -threads $THREADS flow/route_fix.tcl > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ]; then
            cp "$log" "$out/6_route_fix.log"
            cp "$out/6_route_fix_$round.odb" "$out/6_route_fix.odb"
            exit 0
        fi
        if [ $status -eq 3 ]; then
            echo "route fix round $round: $(grep -o '[0-9]* router violations left' "$log")"
            break
        fi
        found=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
        if [ -z "$found" ]; then
            tail -20 "$log"
            exit 1
        fi
        echo "route fix round $round attempt $attempt: no access point on $found"
        pins="$pins $found"
    done
    if [ $status -ne 3 ]; then
        echo "route fix round $round: pins still without access after $attempt attempts"
        exit 1
    fi
done
echo "route fix: violations left after $rounds rounds, see $out/6_route_fix_${rounds}_drc.rpt"
exit 1
