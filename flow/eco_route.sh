#!/usr/bin/env bash
# ECO with router retries
set -uo pipefail

results=$FLOW_DIR/results
retry_pins=$results/eco_retry_pins.txt
attempts=3
rm -f "$retry_pins"
touch "$retry_pins"

# Run the ECO again when its router stops on a pin without an access point
# The incremental router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch. Such a net is routed afresh in the next attempt, which gives its pins access again.
for attempt in $(seq 1 $attempts); do
    echo "flow: ECO attempt $attempt, $(wc -l < "$retry_pins") pins routed afresh"
    log=$FLOW_DIR/logs/eco_attempt_$attempt.log
    openroad -no_init -no_splash -exit "$FLOW_SCRIPTS/eco.tcl" > "$log" 2>&1
    status=$?
    grep '^flow:' "$log"
    if [ "$status" -eq 0 ]; then
        exit 0
    fi
    pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        tail -n 20 "$log"
        echo "flow: ECO failed without DRT-1231, see $log"
        exit 1
    fi
    echo "flow: router found no access point at $(echo "$pins" | wc -l) pins: $(echo $pins)"
    echo "$pins" >> "$retry_pins"
done
echo "flow: ECO failed after $attempts attempts"
exit 1
