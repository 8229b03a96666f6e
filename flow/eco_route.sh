#!/bin/bash
# ============================================================================
# eco_route.sh
# ECO reroute, run again on pins without access
# ============================================================================
set -u
. flow/access_retry.sh

out=$OUT
access_retry "eco route" "$out/6_eco_route" flow/eco_route.tcl
if [ $? -ne 0 ]; then
    exit 1
fi
cp "$access_log" "$out/6_eco_route.log"
exit 0
