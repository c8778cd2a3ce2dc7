#!/usr/bin/env bash
# Testbench runs with Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
models=$build/models
logs=$build/logs
jobs=${BENCH_JOBS:-3}
period_ns=1.0

# check the tools
if ! command -v verilator >/dev/null; then
    echo "run_bench: verilator not found"
    exit 1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog" ]; then
    echo "run_bench: FLOW_HOME does not hold the asap7 platform"
    exit 1
fi
mkdir -p "$models" "$logs"

# copy the kit's RAM models without the OR on write
for ram in fakeram7_256x32 fakeram_256x64; do
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$models/$ram.v"
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$models/$ram.v"; then
        echo "run_bench: the write of $ram.v was not found"
        exit 1
    fi
done

# model the clock gate cell
cat > "$models/ICGx1_ASAP7_75t_L.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
    logic enable_latched;

    always_latch begin
        if (!CLK) enable_latched <= ENA | SE;
    end

    assign GCLK = CLK & enable_latched;
endmodule
EOF

# collect the sources and the runs
design_files=("$rtl"/*.sv)
bench_files=(tb/tb_link_check.sv tb/tb_snap_source.sv tb/tb_ring_master.sv tb/tb_lane_dsp.sv tb/tb_tap_monitor.sv tb/rfe_tb.sv)
if [ $# -gt 0 ]; then
    runs=()
    for name in "$@"; do
        runs+=("+test=$name")
    done
elif [ -f design.json ]; then
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
    echo "run_bench: no design.json and no run named"
    exit 1
fi

# build
echo "run_bench: building with ${#design_files[@]} design files from $rtl"
start=$(date +%s)
if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --top-module rfe_tb -j "$jobs" \
        -Mdir "$build/obj" -o rfe_tb \
        "$models/fakeram7_256x32.v" "$models/fakeram_256x64.v" "$models/ICGx1_ASAP7_75t_L.sv" \
        "${design_files[@]}" "${bench_files[@]}" > "$logs/build.log" 2>&1; then
    grep -E '%Error' "$logs/build.log" | head -20
    echo "run_bench: build failed, see $logs/build.log"
    exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# run one case and judge its log
run_one() {
    local plusargs=$1
    local run
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    local log=$logs/$run.log
    local begin
    local status=0
    local milliseconds
    local last
    begin=$(date +%s%N)
    timeout 120 "$build/obj/rfe_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
    milliseconds=$(( ($(date +%s%N) - begin) / 1000000 ))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
            && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        printf 'run %-30s PASS %6d ms  %s\n' "$run" "$milliseconds" "$(grep -E '^(FIGURE|release edges)' "$log" | tr '\n' ' ')"
    else
        printf 'run %-30s FAIL %6d ms  exit %s: %s\n' "$run" "$milliseconds" "$status" \
            "$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo "$last")"
        return 1
    fi
}
export -f run_one
export build logs period_ns

# run the cases, three at a time
if ! printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}; then
    echo "run_bench: some runs failed, logs in $logs"
    exit 1
fi
echo "run_bench: all ${#runs[@]} runs passed"
