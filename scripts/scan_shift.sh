#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: scripts/scan_shift.sh [--self-test] NETLIST CHAINS_FILE [OUT_DIR]"
    exit 2
fi
script=$(realpath "$0")
root=$(dirname "$(dirname "$script")")
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
out=$(realpath -m "${3:-$root/build/scan}")
cd "$root"

bad_edit=tests/cases/bad_scan_cut_host_chain.sed
run_limit=1800

# Check the inputs and tools
if [ -z "${PDK_ROOT:-}" ]; then
    echo "scan: PDK_ROOT is not set, FAIL"
    exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$netlist" "$chains" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $sram_files; do
    if [ ! -f "$file" ]; then
        echo "scan: missing $file, FAIL"
        exit 1
    fi
done
for tool in iverilog vvp awk sed timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "scan: $tool is not installed, FAIL"
        exit 1
    fi
done
mkdir -p "$out"

# Cut one chain in a copy of the netlist
if [ "$self_test" -eq 1 ]; then
    mkdir -p "$out/self_test"
    sed -f "$bad_edit" "$netlist" >"$out/self_test/netlist.v"
    edits=$(diff "$netlist" "$out/self_test/netlist.v" | grep -c '^>')
    echo "scan: self-test applies $bad_edit, $edits line changed"
    if [ "$edits" -ne 1 ]; then
        echo "scan: self-test expected exactly one changed line, FAIL"
        exit 1
    fi
    "$script" "$out/self_test/netlist.v" "$chains" "$out/self_test" | tee "$out/self_test.log"
    status=${PIPESTATUS[0]}
    failed_chains=$(grep -c '^scan: chain [0-9].*, FAIL$' "$out/self_test.log")
    passed_chains=$(grep -c '^scan: chain [0-7] .*, PASS$' "$out/self_test.log")
    if [ "$status" -ne 0 ] && [ "$failed_chains" -eq 1 ] && [ "$passed_chains" -eq 8 ] \
        && grep -q '^scan: chain 8 .*, FAIL$' "$out/self_test.log"; then
        echo "scan: self-test PASS, the cut clk_host chain fails and the other eight pass"
        exit 0
    fi
    echo "scan: self-test FAIL, the cut chain was not caught as the only failure (exit $status)"
    exit 1
fi

# Give every flip-flop output 100 ps
# With zero delays, Icarus lets a flip-flop late on the clock tree take its
# neighbour's new value, which drops bits along a chain. The copy lives in
# the build folder only.
mkdir -p "$out/models"
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$cells/sg13g2_stdcell.v" >"$out/models/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/models/sg13g2_stdcell.v")
if [ "$delayed" -lt 10 ]; then
    echo "scan: only $delayed flip-flop outputs got a delay, the kit's models have changed, FAIL"
    exit 1
fi

# Give physical-only cells an empty model
# Only cells without a model and without any connection are accepted, such as
# fill and tap cells in a netlist that still lists them.
grep -h '^module' "$cells/sg13g2_stdcell.v" $sram_files | sed -E 's/^module +([A-Za-z0-9_]+).*/\1/' \
    | sort -u >"$out/models/known.txt"
awk -v stubs="$out/models/physical_only.v" '
    FNR == NR { known[$1] = 1; next }
    /^ *(module|input|output|inout|wire|assign|endmodule)[ ;]/ { next }
    /^ [A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ {
        cell = $1
        if (cell in known) { next }
        used[cell]++
        if ($0 !~ /\(\);[ ]*$/) { connected[cell]++ }
    }
    END {
        status = 0
        printf "" >stubs
        for (cell in used) {
            if (connected[cell] > 0) {
                printf "scan: no model for %s, %d instances with connections, FAIL\n", cell, connected[cell]
                status = 1
            } else {
                printf "scan: %s has no model, %d unconnected instances left empty\n", cell, used[cell]
                printf "module %s ();\nendmodule\n", cell >>stubs
            }
        }
        exit status
    }' "$out/models/known.txt" "$netlist" || exit 1

# Turn the chain list into expected lengths and flip-flop probes
# The list escapes brackets that are part of a name, as OpenDB writes them.
echo "scan: reading $chains"
awk -v include="$out/scan_chains.svh" '
    BEGIN { total = 0; count = 0; status = 0 }
    FNR == NR {
        if ($0 ~ /^ sg13g2_sdf[a-z0-9_]+ /) {
            flop[$2 ~ /^\\/ ? substr($2, 2) : $2] = 1
            flops++
        }
        next
    }
    /^chain / {
        chain = $2
        if (chain in size) { printf "scan: chain %s is listed twice, FAIL\n", chain; status = 1 }
        size[chain] = $4
        domain[chain] = $3
        first[chain] = total
        listed[chain] = 0
        count++
        next
    }
    /^  / {
        name = $1
        gsub(/\\/, "", name)
        if (!(name in flop)) { printf "scan: %s is not a scan flip-flop of the netlist, FAIL\n", name; status = 1 }
        if (name in seen) { printf "scan: %s is on two chains, FAIL\n", name; status = 1 }
        seen[name] = 1
        probe[total] = name ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ ? name : "\\" name " "
        listed[chain]++
        total++
        next
    }
    END {
        if (count != 9) { printf "scan: %d chains listed, expected 9, FAIL\n", count; status = 1 }
        longest = 0
        for (c = 0; c < 9; c++) {
            expected = c < 8 ? "clk_core" : "clk_host"
            if (!(c in size)) { printf "scan: chain %d is missing, FAIL\n", c; status = 1; continue }
            if (domain[c] != expected) { printf "scan: chain %d is on %s, expected %s, FAIL\n", c, domain[c], expected; status = 1 }
            if (listed[c] != size[c]) { printf "scan: chain %d lists %d flip-flops but gives length %d, FAIL\n", c, listed[c], size[c]; status = 1 }
            if (size[c] > longest) { longest = size[c] }
        }
        if (total != flops) { printf "scan: the netlist has %d scan flip-flops, the chains hold %d, FAIL\n", flops, total; status = 1 }
        if (status != 0) { exit status }

        printf "// Generated by scripts/scan_shift.sh from the chain list, do not edit\n\n" >include
        printf "localparam int LONGEST_CHAIN = %d;\nlocalparam int FLOPS = %d;\n\n", longest, total >>include
        printf "function automatic int chain_length(input int chain);\n  case (chain)\n" >>include
        for (c = 0; c < 9; c++) { printf "    %d: return %d;\n", c, size[c] >>include }
        printf "    default: return 0;\n  endcase\nendfunction\n\n" >>include
        printf "function automatic int chain_start(input int chain);\n  case (chain)\n" >>include
        for (c = 0; c < 9; c++) { printf "    %d: return %d;\n", c, first[c] >>include }
        printf "    default: return 0;\n  endcase\nendfunction\n\n" >>include
        printf "wire [FLOPS-1:0] chain_q;\n\n" >>include
        for (i = 0; i < total; i++) { printf "assign chain_q[%d] = dut.%s.Q;\n", i, probe[i] >>include }
        printf "scan: 9 chains, %d flip-flops, longest %d\n", total, longest
    }' "$netlist" "$chains" || exit 1

# Compile
echo "scan: compiling $netlist"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tb/scan/scan_shift_tb.sv "$netlist" "$out/models/sg13g2_stdcell.v" "$out/models/physical_only.v" \
    "$cells/sg13g2_udp.v" $sram_files >"$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    grep -v 'ifnone with an edge-sensitive path\|Timing checks are not supported' "$out/compile.log" | head -20
    echo "scan: compile failed (exit $status), FAIL"
    exit 1
fi

# Shift
echo "scan: simulating, log in $out/scan_shift.log"
timeout "$run_limit" vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log"
status=${PIPESTATUS[0]}
echo "scan: $(( $(date +%s) - start )) s for compile and simulation"
if [ "$status" -ne 0 ]; then
    echo "scan: simulation ended with exit $status (124 is the $run_limit s limit), FAIL"
    exit 1
fi

# Name the first wrong flip-flop of each failed chain
grep '^scan: chain [0-9].*first at position [0-9]' "$out/scan_shift.log" \
    | sed -E 's/^scan: chain ([0-9]+) .*first at position ([0-9]+).*/\1 \2/' \
    | while read -r chain position; do
        name=$(awk -v chain="$chain" -v position="$position" '
            /^chain / { index_in = -1; current = $2; next }
            current == chain { index_in++; if (index_in == position) { print $1; exit } }' "$chains")
        echo "scan: chain $chain first wrong flip-flop is $name"
    done

passed=$(grep -c '^scan: chain [0-9].*, PASS$' "$out/scan_shift.log")
if grep -q '^SCAN PASS$' "$out/scan_shift.log" && [ "$passed" -eq 9 ]; then
    echo "scan: all 9 chains PASS"
    exit 0
fi
echo "scan: $passed of 9 chains pass, FAIL"
exit 1
