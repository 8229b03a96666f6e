#!/bin/sh
# ============================================================================
# port_bench.sh
# Partition testbench of lpm_port at two sizes
# ============================================================================
#
# Usage: scripts/port_bench.sh [RTL_DIR]
# With RTL_DIR, the design files are read from RTL_DIR instead of rtl/.

set -eu

cd "$(dirname "$0")/.."
work=build/port_bench
mkdir -p "$work"

rtl_dir=${1:-rtl}

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

if ! names=$(python3 -c 'import json; print("\n".join(json.load(open("designs/lpm_port.json"))["files"]))'); then
    echo "port_bench: cannot read the file list of designs/lpm_port.json"
    exit 1
fi

rtl_files=""
for name in $names; do
    file="$rtl_dir/$(basename "$name")"
    if [ ! -f "$file" ]; then
        echo "port_bench: missing design file $file"
        exit 1
    fi
    rtl_files="$rtl_files $file"
done

for file in tb/lpm_port_tb.sv sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/icg_latch.v; do
    if [ ! -f "$file" ]; then
        echo "port_bench: missing file $file"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Size 64 copy of the partition top
# ----------------------------------------------------------------------------

# The size is a module default and the bench may not override it, so the
# larger size is built from an edited copy of lpm_port.v.
mkdir -p "$work/size64"
sed 's/parameter ORDER_ENTRIES = 32/parameter ORDER_ENTRIES = 64/' \
    "$rtl_dir/lpm_port.v" > "$work/size64/lpm_port.v"
if cmp -s "$rtl_dir/lpm_port.v" "$work/size64/lpm_port.v"; then
    echo "port_bench: ORDER_ENTRIES = 32 not found in $rtl_dir/lpm_port.v"
    exit 1
fi

files64=""
for file in $rtl_files; do
    if [ "$(basename "$file")" = lpm_port.v ]; then
        files64="$files64 $work/size64/lpm_port.v"
    else
        files64="$files64 $file"
    fi
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

if ! command -v verilator >/dev/null 2>&1; then
    echo "port_bench: verilator not found"
    exit 1
fi

run_size() {
    size=$1
    shift
    dir="$work/size$size"
    mkdir -p "$dir"
    rm -rf "$dir/obj"

    if ! verilator --binary --timing -Wno-fatal -j 4 \
            --top-module lpm_port_tb -Mdir "$dir/obj" -o lpm_port_tb \
            tb/lpm_port_tb.sv "$@" \
            sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/icg_latch.v \
            > "$dir/build.log" 2>&1; then
        tail -20 "$dir/build.log"
        echo "ORDER_ENTRIES = $size: FAIL (build)"
        return 1
    fi

    start=$(date +%s.%N)
    status=0
    "$dir/obj/lpm_port_tb" +period_ns=1 > "$dir/run.log" 2>&1 || status=$?
    end=$(date +%s.%N)
    seconds=$(awk "BEGIN { printf \"%.2f\", $end - $start }")

    # Verilator adds its own report lines, each starting with "- ".
    verdict=$(grep -v "^- " "$dir/run.log" | tail -n 1)
    grep "^ERROR" "$dir/run.log" | head -8 || true
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        echo "ORDER_ENTRIES = $size: PASS ($seconds s)"
        return 0
    fi
    if [ "$status" -ne 0 ]; then
        echo "port_bench: simulation exit status $status"
    fi
    if ! grep -q "^BENCH FAIL" "$dir/run.log"; then
        echo "port_bench: no verdict from the simulation"
        tail -5 "$dir/run.log"
    fi
    echo "ORDER_ENTRIES = $size: FAIL ($seconds s)"
    return 1
}

result=0
# shellcheck disable=SC2086
run_size 32 $rtl_files || result=1
# shellcheck disable=SC2086
run_size 64 $files64 || result=1
exit $result
