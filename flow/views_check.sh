#!/usr/bin/env bash
# Hand-off view check
set -uo pipefail

views=${1:?usage: views_check.sh VIEWS_DIR LOG_DIR}
logs=${2:?usage: views_check.sh VIEWS_DIR LOG_DIR}
script=$(dirname "$0")/views_check.tcl
corners="ss tt ff"
modes="func shift"
mkdir -p "$logs"

# Run one check session and print its verdicts. A crash, a time-out or a missing last line
# fails it, and so does any warning between the script's two markers.
session() {
    local name=$1 tool=$2
    shift 2
    local log=$logs/$name.log
    echo "views_check: $name"
    env VIEWS_DIR="$views" VIEWS_CHECK="${name%%_*}" "$@" timeout 900 $tool -no_init -no_splash -exit "$script" \
        > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|FIGURE)' "$log"
    local warnings
    warnings=$(sed -n '/^views_check: warnings count from here/,/^views_check: warnings counted to here/p' "$log" |
        grep -i 'warning' | grep -v '^views_check:')
    if [ -n "$warnings" ]; then
        echo "$warnings" | head -n 5
        echo "FAIL $name: $(echo "$warnings" | wc -l) warnings, log in $log"
    fi
    if ! grep -q "^views_check: ${name%%_*} done" "$log"; then
        tail -n 5 "$log"
        echo "FAIL $name did not finish (exit $status), log in $log"
    elif [ $status -ne 0 ] && ! grep -q '^FAIL' "$log"; then
        echo "FAIL $name exited with $status, log in $log"
    fi
}

checks() {
    # every view present
    for file in rfe.gds rfe.lef rfe.v rfe.spef $(for corner in $corners; do echo rfe_$corner.lib rfe_${corner}_min.lib; done) \
        $(for mode in $modes; do for corner in $corners; do echo rfe_${mode}_$corner.sdc; done; done); do
        if [ -s "$views/$file" ]; then
            echo "PASS $file, $(stat -c %s "$views/$file") bytes"
        else
            echo "FAIL $file is missing or empty"
        fi
    done

    # abstract, netlist and models
    session abstract openroad
    session netlist openroad
    session liberty sta

    # constraints, three sessions at a time
    echo "views_check: constraints of $modes at $corners"
    local running=0
    for mode in $modes; do
        for corner in $corners; do
            session constraints_${mode}_$corner sta VIEWS_MODE=$mode VIEWS_CORNER=$corner \
                > "$logs/constraints_${mode}_$corner.out" &
            running=$((running + 1))
            if [ $running -eq 3 ]; then
                wait -n
                running=$((running - 1))
            fi
        done
    done
    wait
    for mode in $modes; do
        for corner in $corners; do
            cat "$logs/constraints_${mode}_$corner.out"
        done
    done
}

checks | tee "$logs/summary.txt"
failed=$(grep -c '^FAIL' "$logs/summary.txt")
if [ "$failed" -ne 0 ]; then
    echo "views_check: $failed failed"
    exit 1
fi
echo "views_check: all views pass"
