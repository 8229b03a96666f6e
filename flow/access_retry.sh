# ============================================================================
# access_retry.sh
# Runs a routing stage again on pins without access (DRT-1231), for the
# reroute and ECO route drivers. Sourced, with OPENROAD and THREADS set.
# ============================================================================

# access_retry LABEL LOG_PREFIX TCL [NAME=VALUE ...]
# Runs TCL with the NAME=VALUE settings and ROUTE_FIX_PINS, first empty.
# When it stops on a pin without access point, the pin is added to
# ROUTE_FIX_PINS and the stage runs again, six attempts at most. Each
# attempt logs to LOG_PREFIX.N.log, and access_log names the last one.
# Returns the stage's status when that is 0 or 3, and 1 otherwise.
access_retry() {
    local label=$1 prefix=$2 tcl=$3 pins="" attempt status found
    shift 3
    for attempt in 1 2 3 4 5 6; do
        access_log=$prefix.$attempt.log
        env "$@" ROUTE_FIX_PINS="$pins" \
            $OPENROAD -exit -no_init -threads $THREADS "$tcl" > "$access_log" 2>&1
        status=$?
        if [ $status -eq 0 ] || [ $status -eq 3 ]; then
            return $status
        fi
        found=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$access_log" | awk '{print $3}')
        if [ -z "$found" ]; then
            tail -20 "$access_log"
            return 1
        fi
        echo "$label attempt $attempt: no access point on $found"
        pins="$pins $found"
    done
    echo "$label: pins still without access after $attempt attempts"
    return 1
}
