#!/bin/bash
# Dalby-SPC testbench runner
#
# Usage: tb/run_bench.sh [run ...]     runs every run when none is named
#        SEED=7 tb/run_bench.sh reset_core
#        VECTORS=tests/cases/bad_force.vec tb/run_bench.sh vectors

set -u
cd "$(dirname "$0")/.."

runs_all="workload registers review reset_core reset_host reset_both"
runs="${*:-$runs_all}"
seed="${SEED:-1}"
vectors="${VECTORS:+ +vectors=$VECTORS}"
period_ns="8.620"
build=build/bench
threads=2

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_bench: PDK_ROOT is not set"
    exit 2
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    if [ ! -f "$file" ]; then
        echo "run_bench: missing $file"
        exit 2
    fi
done
mkdir -p $build

# Take the clock-gate cell and its latch primitive out of the kit's library,
# because Verilator needs only this one cell.
{
    echo '`timescale 1ns/10ps'
    sed -n '/^primitive ihp_latch (/,/^endprimitive/p' "$cells/sg13g2_udp.v"
    sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v"
} > $build/sg13g2_slgcp_1.v
if ! grep -q "^endmodule" $build/sg13g2_slgcp_1.v; then
    echo "run_bench: sg13g2_slgcp_1 not found in $cells/sg13g2_stdcell.v"
    exit 2
fi

# Build the RTL and the bench
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
echo "build: verilator, $threads threads, into $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -j $threads --build-jobs $threads \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
        --x-initial unique --x-assign unique -DFUNCTIONAL \
        --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
        --top-module dalby_spc_tb --Mdir $build/obj -o bench \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        $build/sg13g2_slgcp_1.v $rtl tb/dalby_spc_tb.sv > $build/build.log 2>&1; then
    grep -m 5 "^%Error" $build/build.log
    echo "build: FAIL, see $build/build.log"
    exit 1
fi
printf "build: done in %.0f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each named run from the repository root
failed=0
total=0
printf "%-12s %-6s %8s  %s\n" run result seconds detail
for run in $runs; do
    log=$build/$run.log
    start=$(date +%s.%N)
    $build/obj/bench +verilator+seed+1 +test=$run +seed=$seed$vectors +period_ns=$period_ns > $log 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v -E "^- (Verilator|S i m|.*Verilog \\\$finish)" $log | grep -v "^FIGURE " | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $log; then
        result=PASS
        detail=$(grep -m 1 "^FIGURE" $log)
    else
        result=FAIL
        failed=$((failed + 1))
        detail=$(grep -m 1 "BENCH FAIL\|%Error" $log || echo "no verdict, exit code $code")
    fi
    printf "%-12s %-6s %8.1f  %s\n" "$run" "$result" "$seconds" "$detail"
done
printf "total %.1f s, %d failed\n" "$total" "$failed"
[ $failed -eq 0 ]
