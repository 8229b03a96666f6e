#!/bin/bash
# ============================================================================
# repair_top.sh
# Top repair, run again on pins without access
# ============================================================================
set -u
. flow/access_retry.sh

out=$OUT
access_retry "top repair" "$out/6_repair" flow/repair_top.tcl
if [ $? -ne 0 ]; then
    exit 1
fi
cp "$access_log" "$out/6_repair.log"
exit 0
