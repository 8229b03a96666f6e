#!/bin/sh
# ============================================================================
# handoff_sdc.sh
# Standalone SDC of one level, written and checked
# ============================================================================
#
# Usage: scripts/handoff_sdc.sh LEVEL
# Writes OUT/sdc/LEVEL_MODE_CORNER.sdc, with the sessions' files in WORK.
# TOP_DIR and PORT_DIR pass through. The top's files are checked
# against the flat-timing reports in FLAT, the partition's against its own
# SDC timed in the same session that evaluates it.

cd "$(dirname "$0")/.."

level=$1
out=${OUT:?}
work=${WORK:?}
mkdir -p "$work" "$out/sdc"

# ----------------------------------------------------------------------------
# Evaluation, one session a mode and corner
# ----------------------------------------------------------------------------

pids=
for mode in func shift; do
    for corner in ss ff; do
        LEVEL=$level SIGNOFF_MODE=$mode CORNER=$corner OUT=$work \
            sta -exit -threads 1 flow/handoff_sdc.tcl > "$work/${level}_${mode}_$corner.log" 2>&1 &
        pids="$pids $!"
    done
done
failed=0
for pid in $pids; do
    wait "$pid" || failed=$((failed + 1))
done
if [ "$failed" -ne 0 ]; then
    for mode in func shift; do
        for corner in ss ff; do
            log=$work/${level}_${mode}_$corner.log
            grep -q '^handoff_sdc .*WNS' "$log" || { echo "$log:"; tail -5 "$log"; }
        done
    done
    echo "handoff_sdc $level: $failed sessions failed"
    exit 1
fi

for mode in func shift; do
    for corner in ss ff; do
        python3 scripts/standalone_sdc.py "$level" "$mode" "$corner" "$work" \
            "$out/sdc/${level}_${mode}_$corner.sdc" || exit 1
    done
done

# ----------------------------------------------------------------------------
# Checks, one session a mode and corner
# ----------------------------------------------------------------------------

pids=
for mode in func shift; do
    for corner in ss ff; do
        if [ "$level" = lpm_top ]; then
            reference=${FLAT:?}/${mode}_$corner.txt
        else
            reference=$work/${level}_${mode}_$corner.txt
        fi
        LEVEL=$level SIGNOFF_MODE=$mode CORNER=$corner SDC=$out/sdc/${level}_${mode}_$corner.sdc REFERENCE=$reference \
            PORTS=$work/${level}_${mode}_$corner.txt \
            sta -exit -threads 1 scripts/sdc_check.tcl > "$work/check_${level}_${mode}_$corner.log" 2>&1 &
        pids="$pids $!"
    done
done
for pid in $pids; do
    wait "$pid"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Any warning but the kit's Liberty notes means a command was not taken whole
passed=0
for mode in func shift; do
    for corner in ss ff; do
        log=$work/check_${level}_${mode}_$corner.log
        warnings=$(grep '^Warning' "$log" | grep -vc '^Warning 1212')
        if [ "$warnings" -ne 0 ]; then
            echo "sdc_check $level $mode $corner: $warnings warnings"
            grep '^Warning' "$log" | grep -v '^Warning 1212' | head -5
        elif grep -q "^sdc_check $level $mode $corner: PASS" "$log"; then
            passed=$((passed + 1))
        elif ! grep -q "^sdc_check $level $mode $corner: FAIL" "$log"; then
            echo "sdc_check $level $mode $corner: no verdict"
            tail -5 "$log"
        fi
        grep "^sdc_check $level $mode $corner:" "$log"
    done
done
echo "sdc_check $level: $passed of 4 passed"
[ "$passed" -eq 4 ]
