#!/usr/bin/env bash
# Flow input snapshot

set -euo pipefail

output=${1:?usage: flow/inputs.sh OUTPUT_DIR}

# The flow's make rules compare file times, so each copy is rewritten only
# when its content changed. A touched but unchanged file rebuilds nothing.
mkdir -p "$output/rtl" "$output/flow" "$output/constraints"

# Copy the RTL and hooks by content
rsync -rc --delete --include='*.sv' --exclude='*' rtl/ "$output/rtl/"
rsync -rc --delete --include='*.tcl' --exclude='*' flow/ "$output/flow/"
rsync -rc --delete --include='*.sdc' --exclude='*' constraints/ "$output/constraints/"

# Stamp the flow SDC with the constraints it sources
# ORFS only watches the file named by SDC_FILE.
stamp="# constraints $(cat constraints/*.sdc | sha256sum | cut -c1-16)"
{ echo "$stamp"; cat constraints/flow.sdc; } >"$output/flow.sdc.new"
if cmp -s "$output/flow.sdc.new" "$output/flow.sdc"; then
    rm "$output/flow.sdc.new"
else
    mv "$output/flow.sdc.new" "$output/flow.sdc"
    echo "inputs: constraints changed"
fi
