#!/usr/bin/env bash
# Four-state reset simulation of the netlist

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
netlist=$root/build/flow/metal/results/6_metal.v
work=$root/build/checks/reset_sim
case_file=
time_limit=1800

say() { echo "reset_sim: $*"; }
cannot() { say "ERROR $*"; exit 2; }

while [ $# -gt 0 ]; do
    case $1 in
        --case) case_file=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        *) cannot "unknown argument $1 (use --netlist FILE, --work DIR, --case FILE)" ;;
    esac
done

# tools and inputs
for tool in iverilog vvp perl timeout; do
    command -v $tool > /dev/null || cannot "missing tool $tool"
done
stdcells=$platform/verilog/stdcell
macros="$root/rtl/fakeram7_64x256.sv $platform/verilog/fakeram7_256x32.v $platform/verilog/fakeram_256x64.v"
for file in "$netlist" $macros $stdcells/empty.v $root/scripts/reset_sim_tb.sv; do
    [ -f "$file" ] || cannot "missing file $file"
done
mkdir -p "$work" || cannot "cannot make $work"
say "netlist $netlist"

# Icarus cannot parse the fakeram's edge-sensitive path delay, so the run-time copies of the macro
# models lose their specify blocks.
models=()
for source in $macros; do
    copy=$work/$(basename "$source")
    sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' "$source" > "$copy" || cannot "cannot write $copy"
    models+=("$copy")
done

# The kit has RVT models only, so the LVT and SLVT cells get renamed copies. The sequential models
# read delayed_* copies of their pins that only timing checks drive, and the clock gate's specify
# block is empty, so each copy drives the delayed_* nets from the pins and drops its timing section.
kit_models="$stdcells/asap7sc7p5t_AO_RVT_TT_201020.v $stdcells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $stdcells/asap7sc7p5t_OA_RVT_TT_201020.v $stdcells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    $stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcells/empty.v"
for vt in R L SL; do
    for source in $kit_models; do
        [ -f "$source" ] || cannot "missing file $source"
        copy=$work/$(basename "$source" .v)_$vt.v
        perl -0777 -pe '
            s{(reg notifier;\n(\s*)wire (delayed_[^;]*);\n)}
             {$1 . join("", map { "$2assign $_ = " . substr($_, 8) . ";\n" } split(m{,\s*}, $3))}ge;
            s/^\s*\/\/ Timing\s*\n.*?^\s*endspecify\s*\n//gms;
            s/_ASAP7_75t_R\b/_ASAP7_75t_'$vt'/g' "$source" > "$copy" || cannot "cannot write $copy"
        models+=("$copy")
    done
done
say "models: ${#models[@]} run-time copies of the kit's and the project's models in $work"

# case edit: tie one pin of one instance in a copy of the netlist
if [ -n "$case_file" ]; then
    [ -f "$case_file" ] || cannot "missing case file $case_file"
    read -r verb instance pin value < <(grep -v '^\s*#' "$case_file" | grep -v '^\s*$' | head -1)
    [ "${verb:-}" = tie ] && [ -n "${value:-}" ] || cannot "$case_file names no 'tie INSTANCE PIN VALUE' edit"
    edited=$work/rfe_case.v
    count=$(INSTANCE=$instance PIN=$pin VALUE=$value perl -0777 -ne '
        my $count = s{(\n\s*\w+\s+\\?\Q$ENV{INSTANCE}\E\s+\((?:[^;]*?))\.\Q$ENV{PIN}\E\s*\([^()]*\)}
                     {$1.$ENV{PIN}(1\x27b$ENV{VALUE})}s;
        print STDERR $count + 0; print;' "$netlist" 2>&1 > "$edited")
    [ "$count" = 1 ] || cannot "pin $pin of $instance found ${count:-0} times in $netlist"
    say "case $case_file: tied $instance/$pin to $value in $edited"
    netlist=$edited
fi

# compile
say "compiling with $(iverilog -V 2>/dev/null | head -1)"
start=$SECONDS
iverilog -g2012 -o "$work/reset_sim.vvp" -s reset_sim_tb "$root/scripts/reset_sim_tb.sv" "$netlist" "${models[@]}" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; cannot "compile failed, log in $work/compile.log"; }
say "compiled in $((SECONDS - start)) s"

# simulate
start=$SECONDS
timeout $time_limit vvp -n "$work/reset_sim.vvp" 2>&1 | grep -v '^warning: ce_in=' | tee "$work/simulation.log"
status=$?
say "simulated in $((SECONDS - start)) s"
[ $status -eq 0 ] || cannot "simulation failed or timed out (exit $status), log in $work/simulation.log"
grep -q '^reset_sim: reached the end' "$work/simulation.log" || cannot "simulation did not reach its end"
if grep -q '^MISS ' "$work/simulation.log"; then
    say "FAIL control outputs high in reset or unknown after release"
    exit 1
fi
say "PASS every control output 0 in reset and known after release"
