#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: scripts/four_state.sh [--self-test] NETLIST [OUT_DIR]"
    exit 2
fi
script=$(realpath "$0")
root=$(dirname "$(dirname "$script")")
netlist=$(realpath -m "$1")
out=$(realpath -m "${2:-$root/build/four_state}")
cd "$root"

bad_stimulus=tests/cases/bad_four_state_no_host_reset.args
run_limit=600

# Check the inputs and tools
if [ -z "${PDK_ROOT:-}" ]; then
    echo "four_state: PDK_ROOT is not set, FAIL"
    exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $sram_files $bad_stimulus; do
    if [ ! -f "$file" ]; then
        echo "four_state: missing $file, FAIL"
        exit 1
    fi
done
for tool in iverilog vvp awk sed timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "four_state: $tool is not installed, FAIL"
        exit 1
    fi
done
mkdir -p "$out/models"

# Write the cell models
tag=four_state
source scripts/netlist_models.sh
prepare_models || exit 1

# Compile
# Nothing is initialised, so every flip-flop and SRAM word starts at X.
echo "four_state: compiling $netlist"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
    tb/four_state/four_state_tb.sv "$netlist" "$out/models/sg13g2_stdcell.v" "$out/models/physical_only.v" \
    "$cells/sg13g2_udp.v" $sram_files >"$out/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    grep -v 'ifnone with an edge-sensitive path\|Timing checks are not supported' "$out/compile.log" | head -20
    echo "four_state: compile failed (exit $status), FAIL"
    exit 1
fi

# Run both resets for the specification's minimum, or the bad stimulus
plusargs=""
log=$out/four_state.log
if [ "$self_test" -eq 1 ]; then
    plusargs=$(grep -v '^#' "$bad_stimulus" | tr '\n' ' ')
    log=$out/self_test.log
    echo "four_state: self-test with $bad_stimulus ($plusargs)"
fi
echo "four_state: simulating, log in $log"
# shellcheck disable=SC2086
timeout "$run_limit" vvp -n "$out/four_state.vvp" $plusargs | tee "$log"
status=${PIPESTATUS[0]}
echo "four_state: $(( $(date +%s) - start )) s for compile and simulation"
if [ "$status" -ne 0 ]; then
    echo "four_state: simulation ended with exit $status (124 is the $run_limit s limit), FAIL"
    exit 1
fi

# Judge
# The testbench checks force_valid, sp_ready, force_cmd, reg_ack, reg_err and
# every scan_out bit in each cycle after the release. reg_rdata is checked
# only with reg_ack, because the interface defines it only then.
if [ "$self_test" -eq 1 ]; then
    if grep -q '^FOUR_STATE FAIL' "$log" && grep -q '^four_state: reg_ack .*, FAIL$' "$log"; then
        echo "four_state: self-test PASS, the missing host reset leaves reg_ack unknown"
        exit 0
    fi
    echo "four_state: self-test FAIL, the missing host reset was not caught"
    exit 1
fi
if grep -q '^FOUR_STATE PASS$' "$log" && ! grep -q ', FAIL$' "$log"; then
    echo "four_state: no control output is unknown after reset, PASS"
    exit 0
fi
echo "four_state: $(grep -c ', FAIL$' "$log") outputs or checks unknown or wrong, FAIL"
exit 1
