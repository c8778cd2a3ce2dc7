#!/usr/bin/env bash
# Unit proofs of the mutant survivors
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
proofs_dir=$root/formal/survivors
build=${SURVIVORS_BUILD:-$root/build/survivors}
limit=${SURVIVORS_LIMIT:-600}
jobs=${SURVIVORS_JOBS:-4}
save_lemmas=${SURVIVORS_SAVE_LEMMAS:-0}
default_proofs=(b2_return_enable b2_return_enable_observed b2_read_pending_observed
                gate_capture gate_xspec gate_engine)
bad_proofs=(bad_b2_every_other_read bad_gate_capture_stuck bad_gate_engine_stuck)

usage() {
    cat <<'EOF'
usage: bash scripts/prove_survivors.sh [NAME...]
       bash scripts/prove_survivors.sh --bad

Runs each proof and prints PROVED, FAILED or UNDECIDED with its time. Exits
non-zero unless every proof is PROVED. --bad runs the proofs of mutations
that change an output and exits 0 only if each of them FAILS.
SURVIVORS_LIMIT sets the time limit of one proof in seconds (600), shared by
its parts. SURVIVORS_JOBS sets how many proofs run at a time (4).
SURVIVORS_SAVE_LEMMAS=1 runs pdr alone and writes the invariant of each proved
model as a lemma file in its folder, to be copied to formal/survivors.
EOF
    echo "proofs: ${default_proofs[*]} b2_read_pending_every_cycle gate_engine_closed"
}

say() {
    echo "prove_survivors: $*"
}

# Describe one proof
# kind b2 reads the bank port, the kit macro and the crossbar; kind gate reads
# one unit twice behind its clock gate.
spec() {
    top=b2_read_check
    files="rtl/sram_256x32.sv rtl/fft_bank_port.sv rtl/fft_read_crossbar.sv"
    params=""
    mutation=""
    may_differ=""
    closed=""
    agree=""
    assume=""
    lemmas=""
    expect=PROVED
    case $1 in
        b2_return_enable)
            kind=b2; params="-G RETURN_ALWAYS=1" ;;
        b2_return_enable_observed)
            kind=b2; params="-G RETURN_ALWAYS=1 -G OBSERVED_ONLY=1 -G RESET_ANYTIME=1" ;;
        b2_read_pending_observed)
            kind=b2; params="-G OBSERVED_ONLY=1 -G RESET_ANYTIME=1"; mutation=read_pending ;;
        b2_read_pending_every_cycle)
            kind=b2; mutation=read_pending ;;
        bad_b2_every_other_read)
            kind=b2; params="-G RETURN_HALF=1 -G OBSERVED_ONLY=1 -G RESET_ANYTIME=1"; expect=FAILED ;;
        gate_capture)
            kind=gate; top=gate_capture_check; may_differ=gate_capture.differ
            files="rtl/clock_gate.sv rtl/sram_64x256.sv rtl/snap_capture.sv" ;;
        bad_gate_capture_stuck)
            kind=gate; top=gate_capture_check; may_differ=gate_capture.differ; params="-G STUCK_CLOSED=1"
            files="rtl/clock_gate.sv rtl/sram_64x256.sv rtl/snap_capture.sv"; expect=FAILED ;;
        gate_xspec)
            kind=gate; top=gate_xspec_check; may_differ=gate_xspec.differ
            files="rtl/clock_gate.sv rtl/sram_256x64.sv rtl/xspec_lane.sv rtl/xspec_acc.sv" ;;
        gate_engine|gate_engine_closed|bad_gate_engine_stuck)
            kind=gate; top=gate_engine_check; may_differ=gate_engine.differ
            if [ "$1" = gate_engine_closed ]; then
                closed=--closed; lemmas=gate_engine_closed.lemmas
            else
                agree=gate_engine.agree; assume=gate_engine_closed; lemmas=gate_engine.lemmas
            fi
            if [ "$1" = bad_gate_engine_stuck ]; then
                params="-G STUCK_CLOSED=1"; expect=FAILED
            fi
            files="rtl/clock_gate.sv rtl/sram_256x32.sv rtl/fft_bank_port.sv rtl/fft_read_crossbar.sv
                   rtl/fft_write_crossbar.sv rtl/fft_butterfly.sv rtl/fft_multiplier.sv
                   rtl/fft_complex_multiplier.sv rtl/fft_sequencer.sv rtl/fft_load_packer.sv
                   rtl/fft_normalize_writer.sv rtl/fft_engine.sv" ;;
        *)
            return 1 ;;
    esac
}

# Build the proof model of one proof in its own folder
build_model() {
    local work=$1
    local sources=()
    local file

    for file in $files; do
        sources+=("$root/$file")
    done
    cd "$work" || return 1

    if [ "$kind" = b2 ]; then
        # The read_pending mutant ties the output of that flip-flop in the mutant port to 1.
        local mutate=""
        if [ "$mutation" = read_pending ]; then
            mutate="select -assert-count 1 b2_read_check/c:\$driver\$u_mutant_port.read_pending;
                    mutate -mode const1 -module b2_read_check -cell \$driver\$u_mutant_port.read_pending -port Q -portbit 0"
        fi
        timeout "$limit" yosys -q -l model.log -p "
            read_slang --ignore-assertions --ignore-timing --compat vcs --threads 1 $params --top b2_read_check $build/kit/fakeram7_256x32.v ${sources[*]} $proofs_dir/b2_read_check.sv
            hierarchy -check -top b2_read_check
            proc
            flatten
            $mutate
            script $proofs_dir/aig.ys" > /dev/null 2>&1
        return
    fi

    timeout "$limit" yosys -q -l flatten.log -p "
        read_slang --ignore-assertions --ignore-timing --compat vcs --threads 1 $params --top $top $proofs_dir/cells.sv ${sources[*]} $proofs_dir/$top.sv
        hierarchy -check -top $top
        script $proofs_dir/flatten.ys" > /dev/null 2>&1 || return 1
    local options=($closed)
    [ -n "$agree" ] && options+=(--agree "$proofs_dir/$agree")
    [ -n "$assume" ] && options+=(--assume-closed)
    [ -n "$lemmas" ] && [ -f "$proofs_dir/$lemmas" ] && options+=(--lemmas "$proofs_dir/$lemmas")
    timeout "$limit" python3 "$proofs_dir/gate_miter.py" flat.json miter.json --top "$top" \
        --may-differ "$proofs_dir/$may_differ" "${options[@]}" > miter.log 2>&1 || return 1
    timeout "$limit" yosys -q -l model.log -p "
        read_json miter.json
        read_slang --threads 1 $proofs_dir/macro_pairs.sv
        hierarchy -check -top $top
        script $proofs_dir/aig.ys" > /dev/null 2>&1
}

# Build and solve one model and print its verdict and details
# A model with lemmas or agreement conditions is meant to be inductive as it
# stands, so one step of induction over all its outputs together, with a
# two-frame check from reset, proves it. Otherwise, or if that fails, pdr runs
# with the time left.
solve_model() {
    local name=$1
    local work=$2
    local limit=$3
    local start=$SECONDS
    local verdict=UNDECIDED
    local detail=""
    local kind top="" files="" params mutation may_differ closed agree assume lemmas expect

    spec "$name"
    rm -rf "$work"
    mkdir -p "$work"
    if ! (build_model "$work"); then
        grep -h -m 3 -E 'ERROR|error:|gate_miter:' "$work"/*.log 2>/dev/null | sed 's/^/  /' >&2
        echo "UNDECIDED model build failed, see $work"
        return
    fi
    local left=$(( limit - (SECONDS - start) - 5 ))
    [ "$left" -lt 10 ] && left=10
    local proved_all=0
    if { [ -n "$agree" ] || grep -q ' helper_lemmas$' "$work/proof.map"; } && [ "$save_lemmas" != 1 ]; then
        timeout $(( left + 30 )) yosys-abc -c "read_aiger $work/proof.aig; strash; orpos; ind -F 2 -T $left;
            read_aiger $work/proof.aig; bmc3 -F 2 -T $left" > "$work/induction.log" 2>&1
        if grep -q 'Networks are equivalent' "$work/induction.log" \
                && grep -q 'No output asserted in 2 frames' "$work/induction.log"; then
            proved_all=1
        fi
    fi
    if [ "$proved_all" -eq 1 ]; then
        cp "$work/induction.log" "$work/abc.log"
        detail="one step of induction"
    else
        left=$(( limit - (SECONDS - start) - 5 ))
        [ "$left" -lt 10 ] && left=10
        local prepare="strash; &get; &scl; &scorr; &put; print_stats; dc2"
        local keep=""
        if [ "$save_lemmas" = 1 ]; then
            # Keep the latches in the order of the map, which the lemma file names
            prepare="strash; print_stats; dc2"
            keep="inv_get; write_blif $work/invariant.blif"
        fi
        timeout $(( left + 30 )) yosys-abc -c "read_aiger $work/proof.aig; $prepare; pdr -a -T $left; $keep" \
            > "$work/abc.log" 2>&1
        detail=$(grep -m 1 -E 'i/o =' "$work/abc.log" | sed 's/.*i\/o/i\/o/; s/\x1b\[[0-9;]*m//g' | tr -s ' ')
    fi
    verdict=$(python3 - "$work/proof.map" "$work/abc.log" "$proved_all" <<'EOF'
import re
import sys

# 'state_mismatch' only helps the proof. Outputs named 'helper_' must be proved
# as well, but only the others carry the claim.
names = {}
for line in open(sys.argv[1]):
    fields = line.split()
    if fields[0] == "output":
        names[int(fields[1])] = fields[3]
log = open(sys.argv[2]).read()
claim = [index for index, name in names.items() if name != "state_mismatch" and not name.startswith("helper_")]
helpers = [index for index, name in names.items() if name.startswith("helper_")]
failed = {int(index) for index in re.findall(r"Output +(\d+) (?:of miter \S+ )?was asserted", log)}
proved = {int(index) for index in re.findall(r"Proved output +(\d+)", log)}
summary = re.search(r"Properties: +All = +(\d+)\. +Proved = +(\d+)\.", log)
if (summary and summary.group(1) == summary.group(2)) or sys.argv[3] == "1":
    proved = set(names)
if any(index in failed for index in claim):
    print("FAILED")
elif claim and all(index in proved for index in claim + helpers):
    print("PROVED")
else:
    print("UNDECIDED")
EOF
)
    [ -n "$verdict" ] || verdict=UNDECIDED

    # Keep a counterexample as an AIGER witness, which abc writes only after a single-property run.
    if [ "$verdict" = FAILED ]; then
        timeout "$limit" yosys-abc -c "read_aiger $work/proof.aig; strash; pdr -T $limit;
            write_cex -a $work/proof.cex" > "$work/cex.log" 2>&1
    fi

    # Write the invariant of a proved model as lemmas by register name
    if [ "$save_lemmas" = 1 ] && [ "$verdict" = PROVED ] && [ -f "$work/invariant.blif" ]; then
        python3 "$proofs_dir/lemmas.py" "$work/invariant.blif" "$work/proof.map" "$work/$name.lemmas" >&2
    fi
    if [ -f "$work/miter.log" ]; then
        detail="$detail; $(sed 's/^gate_miter: //' "$work/miter.log" | tail -n 1)"
    fi
    echo "$verdict $detail"
}

# Run one proof and print its verdict
# A proof that assumes another proves that one first, in its own folder and
# within the same time limit, and is PROVED only if both parts are.
run_proof() {
    local name=$1
    local work=$build/$name
    local start=$SECONDS
    local kind top="" files="" params mutation may_differ closed agree assume lemmas expect
    local result verdict detail

    spec "$name"
    rm -rf "$work"
    mkdir -p "$work"
    local assumed=PROVED
    if [ -n "$assume" ]; then
        result=$(solve_model "$assume" "$work/$assume" "$limit")
        assumed=${result%% *}
        printf 'prove_survivors: %-30s %-9s %4d s  %s\n' "$name/$assume" "$assumed" \
            $(( SECONDS - start )) "${result#* }"
    fi
    local left=$(( limit - (SECONDS - start) ))
    [ "$left" -lt 20 ] && left=20
    result=$(solve_model "$name" "$work/model" "$left")
    verdict=${result%% *}
    detail=${result#* }
    if [ -n "$assume" ]; then
        printf 'prove_survivors: %-30s %-9s %4d s  %s\n' "$name/model" "$verdict" \
            $(( SECONDS - start )) "$detail"
        detail="$assume $assumed, model $verdict"
        if [ "$verdict" = PROVED ] && [ "$assumed" != PROVED ]; then
            verdict=UNDECIDED
        fi
    fi
    local seconds=$(( SECONDS - start ))
    printf 'prove_survivors: %-30s %-9s %4d s  %s\n' "$name" "$verdict" "$seconds" "$detail"
    echo "$name $verdict $seconds" >> "$build/results"
}

# Check the tools and the kit
for tool in yosys yosys-abc python3 timeout; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        say "$tool not found"
        exit 1
    fi
done
kit_model=${FLOW_HOME:-}/platforms/asap7/verilog/fakeram7_256x32.v
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$kit_model" ]; then
    say "FLOW_HOME does not hold the asap7 RAM models"
    exit 1
fi

# Pick the proofs
bad=0
names=()
for argument in "$@"; do
    case $argument in
        --bad) bad=1 ;;
        -h|--help) usage; exit 0 ;;
        *) names+=("$argument") ;;
    esac
done
if [ ${#names[@]} -eq 0 ]; then
    if [ "$bad" -eq 1 ]; then
        names=("${bad_proofs[@]}")
    else
        names=("${default_proofs[@]}")
    fi
fi
for name in "${names[@]}"; do
    if ! spec "$name"; then
        say "unknown proof $name"
        usage
        exit 1
    fi
done

# Copy the kit's RAM model with the write corrected as in the testbench
# The X checks are switched off because no value is X in a two-valued proof.
mkdir -p "$build/kit"
rm -f "$build/results"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e 's/parameter corrupt_mem_on_X_p = 1;/parameter corrupt_mem_on_X_p = 0;/' \
    "$kit_model" > "$build/kit/fakeram7_256x32.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/kit/fakeram7_256x32.v" \
        || ! grep -q 'parameter corrupt_mem_on_X_p = 0;' "$build/kit/fakeram7_256x32.v"; then
    say "the kit model fakeram7_256x32.v has changed; its write or X check was not found"
    exit 1
fi

# Run the proofs, a few at a time
say "running ${#names[@]} proofs, $jobs at a time, limit $limit s each"
export OMP_NUM_THREADS=1
running=0
for name in "${names[@]}"; do
    run_proof "$name" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Judge the run
status=0
for name in "${names[@]}"; do
    spec "$name"
    verdict=$(awk -v name="$name" '$1 == name {print $2}' "$build/results")
    if [ "${verdict:-UNDECIDED}" != "$expect" ]; then
        say "$name: expected $expect, got ${verdict:-no verdict}"
        status=1
    fi
done
if [ "$status" -eq 0 ]; then
    say "all ${#names[@]} proofs gave the expected verdict (PROVED, or FAILED for a bad mutation)"
fi
exit $status
