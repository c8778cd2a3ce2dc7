#!/usr/bin/env bash
# Clock gate enable cones
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=$root/build/checks/gate_enables
bad_patch=$root/tests/cases/gate_enable_port.patch
time_limit=600

say() { echo "check_gate_enables: $*"; }

# Check the RTL under one tree and print PASS or FAIL. Returns 0 on PASS, 1 on FAIL.
check_tree() {
    local tree=$1
    local out=$2
    local files=()
    local top

    mkdir -p "$out" || { say "ERROR cannot make $out"; return 1; }
    command -v yosys > /dev/null || { say "ERROR yosys not found"; return 1; }
    top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json") \
        || { say "ERROR cannot read design.json"; return 1; }
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
    [ ${#files[@]} -gt 0 ] || { say "ERROR design.json lists no files"; return 1; }
    for file in "${files[@]}"; do
        [ -f "$tree/$file" ] || { say "ERROR missing $tree/$file"; return 1; }
    done

    # Declare the clock gate cell and the memory macros as black boxes
    cat > "$out/cells.sv" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
endmodule

(* blackbox *)
module fakeram7_64x256 (output logic [255:0] rd_out, input logic [5:0] addr_in, input logic we_in,
                        input logic [255:0] wd_in, input logic clk, input logic ce_in);
endmodule

(* blackbox *)
module fakeram7_256x32 (output logic [31:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [31:0] wd_in, input logic clk, input logic ce_in);
endmodule

(* blackbox *)
module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                       input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
EOF

    # Elaborate and flatten, then tie the scan controls low as the functional constraints do
    say "elaborating $top from ${#files[@]} files under $tree"
    rm -f "$out/design.il" "$out/gates.txt"
    if ! (cd "$tree" && timeout "$time_limit" yosys -q -l "$out/elaborate.log" -p "
            read_slang $out/cells.sv ${files[*]} --top $top
            hierarchy -top $top
            proc
            flatten
            memory
            connect -set scan_mode 1'b0
            connect -set scan_en 1'b0
            opt_expr
            opt_clean
            write_rtlil $out/design.il
            tee -q -o $out/gates.txt select -list t:ICGx1_ASAP7_75t_L") > /dev/null 2>&1; then
        say "ERROR yosys failed, see $out/elaborate.log"
        grep -m 5 -E 'ERROR|error:' "$out/elaborate.log"
        return 1
    fi
    local gates=()
    mapfile -t gates < <(grep -v '^\s*$' "$out/gates.txt")
    if [ ${#gates[@]} -eq 0 ]; then
        say "ERROR no clock gate found"
        return 1
    fi

    # Walk each enable's input cone back to the flip-flops and macros, and keep the ports it reaches
    local stops='$dff,$dffe,$adff,$adffe,$sdff,$sdffe,$sdffce,$aldff,$aldffe,$dffsr,$dffsre,$dlatch,$adlatch,$dlatchsr,$sr,$ff,$mem,$mem_v2'
    stops+=',ICGx1_ASAP7_75t_L,fakeram7_64x256,fakeram7_256x32,fakeram_256x64'
    local script=$out/cones.ys
    echo "read_rtlil $out/design.il" > "$script"
    local index
    for index in "${!gates[@]}"; do
        rm -f "$out/cone_$index.txt"
        echo "tee -q -o $out/cone_$index.txt select -list ${gates[$index]} %ci1:+ICGx1_ASAP7_75t_L[ENA] %ci*:-$stops i:* %i" >> "$script"
    done
    if ! timeout "$time_limit" yosys -q -l "$out/cones.log" -s "$script" > /dev/null 2>&1; then
        say "ERROR yosys failed on the cones, see $out/cones.log"
        return 1
    fi

    # Report each gate
    local failed=0
    local ports
    for index in "${!gates[@]}"; do
        if [ ! -f "$out/cone_$index.txt" ]; then
            say "ERROR no cone written for ${gates[$index]}"
            return 1
        fi
        ports=$(grep -v '^\s*$' "$out/cone_$index.txt" | sed 's|^[^/]*/||' | sort | paste -sd ' ')
        if [ -z "$ports" ]; then
            say "${gates[$index]#*/} ENA: no input port"
        else
            say "${gates[$index]#*/} ENA: input ports $ports"
            failed=1
        fi
    done
    say "${#gates[@]} clock gates checked"
    if [ "$failed" -ne 0 ]; then
        say "FAIL"
        return 1
    fi
    say "PASS"
    return 0
}

case ${1:-} in
    "")
        check_tree "$root" "$work/rtl"
        exit $?
        ;;
    --bad)
        # Put snap_valid back into the capture enable in a copy and expect a failure
        command -v patch > /dev/null || { say "ERROR patch not found"; exit 1; }
        [ -f "$bad_patch" ] || { say "ERROR missing $bad_patch"; exit 1; }
        copy=$work/bad_tree
        rm -rf "$copy"
        mkdir -p "$copy" && cp -r "$root/rtl" "$copy/" || { say "ERROR cannot copy rtl"; exit 1; }
        if ! patch -s -p1 -d "$copy" < "$bad_patch"; then
            say "ERROR the patch does not apply"
            exit 1
        fi
        say "checking a copy with $(basename "$bad_patch") applied"
        mkdir -p "$work/bad"
        check_tree "$copy" "$work/bad" | tee "$work/bad/report.txt"
        if grep -q 'ERROR' "$work/bad/report.txt"; then
            say "bad copy could not be checked"
            exit 1
        fi
        if ! grep -q '^check_gate_enables: FAIL$' "$work/bad/report.txt" \
                || ! grep -q 'u_gate_capture.*ENA: input ports.*snap_valid' "$work/bad/report.txt"; then
            say "bad copy was not refused for snap_valid at the capture gate"
            exit 1
        fi
        say "bad copy failed as expected"
        ;;
    *)
        say "ERROR unknown argument $1 (no argument, or --bad)"
        exit 1
        ;;
esac
