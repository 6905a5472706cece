# Cell models for the netlist simulations

# Write the cell models that a netlist simulation reads
# Sourced by scan_shift.sh and four_state.sh, with tag, cells, sram_files,
# out and netlist set.
prepare_models() {
    mkdir -p "$out/models"
    # Give every flip-flop output 100 ps
    # With zero delays, Icarus lets a flip-flop late on the clock tree take its
    # neighbour's new value. The copy lives in the build folder only.
    sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
        "$cells/sg13g2_stdcell.v" >"$out/models/sg13g2_stdcell.v"
    delayed=$(grep -c 'buf #0.1 (Q' "$out/models/sg13g2_stdcell.v")
    if [ "$delayed" -lt 10 ]; then
        echo "$tag: only $delayed flip-flop outputs got a delay, the kit's models have changed, FAIL"
        return 1
    fi

    # Give physical-only cells an empty model
    # Only cells without a model and without any connection are accepted.
    grep -h '^module' "$cells/sg13g2_stdcell.v" $sram_files | sed -E 's/^module +([A-Za-z0-9_]+).*/\1/' \
        | sort -u >"$out/models/known.txt"
    awk -v stubs="$out/models/physical_only.v" -v tag="$tag" '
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
                    printf "%s: no model for %s, %d instances with connections, FAIL\n", tag, cell, connected[cell]
                    status = 1
                } else {
                    printf "%s: %s has no model, %d unconnected instances left empty\n", tag, cell, used[cell]
                    printf "module %s ();\nendmodule\n", cell >>stubs
                }
            }
            exit status
        }' "$out/models/known.txt" "$netlist" || return 1
}
