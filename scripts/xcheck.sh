#!/bin/sh
# ============================================================================
# xcheck.sh
# Four-state reset check of lpm_top with Icarus
# ============================================================================
#
# Usage: scripts/xcheck.sh [RTL_DIR]
# With RTL_DIR, the design is read from RTL_DIR/*.v instead of design.json.

set -eu

cd "$(dirname "$0")/.."
work=build/xcheck
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

if [ $# -ge 1 ]; then
    rtl_files=$(ls "$1"/*.v)
elif [ -f design.json ]; then
    rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
    rtl_files=$(ls rtl/*.v)
fi
for file in $rtl_files; do
    if [ ! -f "$file" ]; then
        echo "xcheck: missing design file $file"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

if ! command -v iverilog >/dev/null 2>&1; then
    echo "xcheck: iverilog not found"
    exit 1
fi

# shellcheck disable=SC2086
if ! iverilog -g2012 -s lpm_xcheck_tb -o "$work/xcheck.vvp" \
        tb/lpm_xcheck_tb.v $rtl_files \
        sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/icg_latch.v \
        > "$work/build.log" 2>&1; then
    cat "$work/build.log"
    echo "xcheck: build failed"
    exit 1
fi

vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep "^XCHECK unknown" "$work/run.log" | sort -u -k1,4 | head -50 || true
grep "^XCHECK [PF]" "$work/run.log" || true

if grep -q "^XCHECK PASS" "$work/run.log"; then
    exit 0
fi
if ! grep -q "^XCHECK FAIL" "$work/run.log"; then
    echo "xcheck: no verdict from the simulation"
    tail -20 "$work/run.log"
fi
exit 1
