#!/usr/bin/env bash
# Flow checks in every mode

set -uo pipefail

design=${1:?design}
declare -A constraints=([flow]=${2:?flow sdc} [func]=${3:?func sdc} [shift]=${4:?shift sdc})
log_dir=${CHECK_LOG_DIR:-/tmp/check_flow.$$}
mkdir -p "$log_dir"
failed=0

for mode in flow func shift; do
    log="$log_dir/check_flow_$mode.log"
    echo "check_flow: mode $mode on $design"
    CHECK_DESIGN=$design CHECK_SDC=${constraints[$mode]} CHECK_MODE=$mode \
        openroad -exit -no_init -no_splash -threads 8 "$(dirname "$0")/check_flow.tcl" >"$log" 2>&1
    status=$?
    grep '^check_flow:' "$log" | grep -v '^check_flow: open scan pin '

    # Report constraints that match nothing
    unmatched=$(sed -n '/check_flow: constraints begin/,/check_flow: constraints end/p' "$log" \
        | grep -E 'STA-0(349|363|364|365|366|367|471)|not found|no valid objects')
    if [ -n "$unmatched" ]; then
        echo "check_flow: FAIL constraints that match nothing in mode $mode:"
        echo "$unmatched" | sed 's/^/    /'
        failed=1
    fi

    # Report what check_setup found
    # Scan pins that the log lists as open are waived until stitching
    grep '^check_flow: open scan pin ' "$log" | sed 's/^check_flow: open scan pin /  /' | sort >"$log_dir/open_$mode.txt"
    setup=$(sed -n '/check_flow: check_setup begin/,/check_flow: check_setup end/p' "$log" \
        | grep -v '^check_flow:' | grep -v 'unconstrained endpoints\.$' | grep -v '^[[:space:]]*$' \
        | sort | comm -23 - "$log_dir/open_$mode.txt")
    if [ -n "$setup" ]; then
        echo "check_flow: FAIL check_setup in mode $mode:"
        echo "$setup" | head -20 | sed 's/^/    /'
        failed=1
    fi

    if [ "$status" -ne 0 ]; then
        echo "check_flow: FAIL mode $mode (exit $status, log $log)"
        tail -3 "$log" | sed 's/^/    /'
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "check_flow: FAILED"
    exit 1
fi
echo "check_flow: passed"
