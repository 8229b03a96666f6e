#!/bin/bash
# ============================================================================
# test.sh
# The project's test command, as run in continuous integration
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "$out/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -40 "$out/$name.log"
    fi
}

# verdict lines of signoff: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "$out/$name"
}

# Function checks on the sources
signoff_step top_function  signoff/lpm_top.toml  --only lock,design,bench,mutants,coverage,faults
signoff_step port_function signoff/lpm_port.toml --only lock,design,bench,mutants,faults

# Partition bench at its own pins, at both sizes
step port_bench sh scripts/port_bench.sh

# Four-state reset check of the RTL
step xcheck sh scripts/xcheck.sh

# Flow through placement, partition then top
step port_place make port-place THREADS=4
step top_place make top-place THREADS=4 PORT_ABSTRACT=early

# Early sign-off of each level
step kit_views make kit-views
signoff_step port_early signoff/lpm_port.toml --early build/lpm_port/4_place.odb
signoff_step top_early  signoff/lpm_top.toml  --early build/lpm_top/4_place.odb

# Floorplan and scan targets of both placed levels
step floorplan_check openroad -exit -no_init scripts/check_floorplan.tcl

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
