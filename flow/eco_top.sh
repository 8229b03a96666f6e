#!/bin/bash
# ============================================================================
# eco_top.sh
# Top functional ECO, run again on pins without access
# ============================================================================
set -u
. flow/access_retry.sh

access_retry "top eco" "$OUT/6_eco" flow/eco_top.tcl
if [ $? -ne 0 ]; then
    exit 1
fi
cp "$access_log" "$OUT/6_eco.log"
exit 0
