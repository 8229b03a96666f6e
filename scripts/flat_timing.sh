#!/bin/sh
# ============================================================================
# flat_timing.sh
# Flat timing in every mode and corner
# ============================================================================
#
# Usage: scripts/flat_timing.sh
# Runs scripts/flat_timing.tcl once for each mode and corner, four sessions
# side by side with one thread each. TOP_DIR, PORT_DIR and OUT pass through.

cd "$(dirname "$0")/.."

out=${OUT:-build/flat}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One corner a session, so that no corner's clock latency mixes with another's
pids=
for mode in func shift; do
    for corner in ss ff; do
        SIGNOFF_MODE=$mode CORNER=$corner OUT=$out \
            sta -exit -threads 1 scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
        pids="$pids $!"
    done
done

failed=0
for pid in $pids; do
    wait "$pid" || failed=$((failed + 1))
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
for mode in func shift; do
    for corner in ss ff; do
        log=$out/${mode}_$corner.log
        if grep -q "^flat_timing $mode $corner: PASS" "$log"; then
            passed=$((passed + 1))
        elif ! grep -q "^flat_timing $mode $corner: FAIL" "$log"; then
            echo "flat_timing $mode $corner: no verdict"
            tail -5 "$log"
        fi
        grep "^flat_timing $mode $corner:" "$log"
    done
done
echo "flat_timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 4 ]
