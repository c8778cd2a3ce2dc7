#!/usr/bin/env bash
# Project checks of the routed block
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/checks
passed=0
open=0
failed=0

# Run one check and its bad case. A failing check counts as open when signoff/pending lists its key.
check() {
    local key=$1
    shift
    local log=build/checks/$key.log
    echo "checks: $key: make $*"
    if make --no-print-directory -k "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "checks: $key: passed"
    elif grep -q "^$key " signoff/pending 2>/dev/null; then
        open=$((open + 1))
        echo "checks: $key: failed, listed in signoff/pending"
    else
        failed=$((failed + 1))
        echo "checks: $key: FAILED"
    fi
    grep -E '(^|: )(ok|MISS|FAIL|PASS|ERROR)|FIGURE|refused' "$log" | tail -n 30
}

check gate-enables check-gate-enables check-gate-enables-bad
check scan-flush scan-flush scan-flush-bad SCAN_FLUSH_ODB=build/flow/results/6_final.odb
check reset-sim reset-sim reset-sim-bad
check check-floorplan check-floorplan-final
check check-layout check-layout check-layout-bad
check check-spares check-spares check-spares-bad
check check-m7 check-m7 check-m7-bad
check bank-paths bank-paths bank-paths-bad
check liberty-check liberty-check liberty-check-bad
check pin-table pin-table pin-table-bad
check survivor-proofs survivor-proofs survivor-proofs-bad

echo "checks: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
