# Timing repair on the routed block

# Extract the routed wires at both sign-off RC corners
# Estimates before routing miss the detours that global routing takes
# around the register file, so the last repair reads extracted wires.
# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times it, and so does this repair.
set eco_dir $::env(RESULTS_DIR)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep the routed database as it stands before the repair
write_db $eco_dir/5_2_route_before_eco.odb
define_process_corner -ext_model_index 0 X

# Extract the routed block and read both corners' parasitics
# The capacitance is scaled in the written SPEF, not by adjust_rc: after
# adjust_rc, a second extraction in the same session came out 1.27 times
# too high (tried on run route-2's routed block). The files of the first
# round keep their names for the correlation scripts.
proc eco_scale_spef {source target factor} {
    exec awk -v f=$factor {
        /^\*D_NET/ { $3 = $3 * f; print; next }
        /^\*CAP/ { cap = 1; print; next }
        /^\*(RES|CONN|END)/ { cap = 0; print; next }
        cap && NF >= 3 { $NF = $NF * f; print; next }
        { print }
    } $source > $target
}
proc eco_extract {eco_dir round} {
    set suffix [expr {$round == 1 ? "" : "_$round"}]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $eco_dir/5_2_eco_nominal$suffix.spef
    eco_scale_spef $eco_dir/5_2_eco_nominal$suffix.spef $eco_dir/5_2_eco_slow$suffix.spef 1.12
    eco_scale_spef $eco_dir/5_2_eco_nominal$suffix.spef $eco_dir/5_2_eco_fast$suffix.spef 0.88
    file delete $eco_dir/5_2_eco_nominal$suffix.spef
    read_spef -corner slow $eco_dir/5_2_eco_slow$suffix.spef
    read_spef -corner fast $eco_dir/5_2_eco_fast$suffix.spef
    set_propagated_clock [all_clocks]
}

# Record every net's pins and their places
# A net whose pins change or move must be routed again.
proc eco_net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
}
set block [ord::get_db_block]

# Split the nets that the extracted wires put over a limit
# In runs route-7 and route-8 the repair read its slew and capacitance
# violations from the extracted wires, but repair_design plans its buffers
# on wires estimated without the router's detours (EST-0027: no estimated
# parasitics in this session), so it only resized, and the same nets stayed
# over (place26121/X at 0.367 pF in two rounds, wire32731/X at 0.456 pF at
# sign-off). Taking the router's wires as the estimate instead stopped the
# repair (RSZ-0074: no tree from global routes for a net on a diode, tried
# on route-8's routed block). Each such net is therefore split here: the
# half of its loads farthest from the driver gets a buffer at its centre,
# and a net with one load gets a buffer half way along. The next round reads
# both halves extracted.
proc eco_split_nets {block} {
    # OpenSTA lists the violating pins only in its report
    # The report without -violators adds the worst pin of each check, which
    # the violator list leaves out when its excess is very small.
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    report_check_types -max_slew -max_capacitance -digits 3
    set report [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set slash [string last / $pin_name]
        # The report leaves out the database's escapes before brackets
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance for the violating pin $pin_name"
        }
        set db_pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$db_pin eq "NULL"} {
            error "eco: no pin $pin_name"
        }
        set net [$db_pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        dict set drivers [$net getName] $net
    }
    set split 0
    dict for {name net} $drivers {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set placed {}
        foreach load $loads {
            lassign [[$load getInst] getLocation] x y
            lappend placed [list $load $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
        set placed [lsort -integer -index 3 $placed]
        if {[llength $placed] == 1} {
            set far $placed
            lassign [lindex $placed 0] load x y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        } else {
            set far [lrange $placed [expr {[llength $placed] / 2}] end]
            set x 0
            set y 0
            foreach entry $far {
                incr x [lindex $entry 1]
                incr y [lindex $entry 2]
            }
            set x [expr {$x / [llength $far]}]
            set y [expr {$y / [llength $far]}]
        }
        set pins {}
        foreach entry $far {
            set load [lindex $entry 0]
            lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name "eco_split_$::eco_split_count" -net_name "eco_split_net_$::eco_split_count"
        puts "eco: split $name, [llength $pins] of [llength $loads] loads behind eco_split_$::eco_split_count"
        incr ::eco_split_count
        incr split
    }
    return $split
}
set ::eco_split_count 0

# Margins of the repair after routing
# In run route-5 this repair read its last hold endpoint at +0.006 ns and
# sign-off read it at -0.0007 ns, and it left two SRAM address pins 0.6%
# over their slew limit. The repair on extracted wires therefore aims past
# the limits by more than those differences: 0.05 ns of hold, and 5% below
# the slew and capacitance limits.
set ::env(HOLD_SLACK_MARGIN) 0.05
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5

# Let the repair change a cell's footprint
# The platform holds every resize to the cell's footprint, and in run
# route-7's first attempt that left a clock-gate enable and four nets over
# their slew and capacitance limits after routing. Every net on a changed
# cell is routed again below, so a new footprint is safe here.
set ::env(MATCH_CELL_FOOTPRINT) 0

# Repair in rounds on freshly extracted wires
# New buffers' nets have no extracted wires while the round that makes them
# repairs, so a round can leave a new net over its slew or capacitance limit.
# A later round reads them extracted. Each round ends with the antenna
# repair and its routing, so the next round's reading holds every change:
# in run route-8 the antenna repair came after the last reading, and its
# diodes and rerouted nets took setup from +0.132 ns at that reading to
# +0.032 ns at sign-off. Up to four rounds run, each only if the reading
# before it shows a slew, capacitance or setup violation, or hold slack
# under 0.01 ns (more than route-5's 6.7 ps between this repair's reading
# and sign-off's); the reading after the last round is reported too.
# Fanout is not counted here: OpenSTA's violation count for it crashed in
# this session (signal 11 in CheckFanouts), and repair_design repairs fanout
# in every round anyway.
set last_round 4
for {set round 1} {$round <= $last_round + 1} {incr round} {
    eco_extract $eco_dir $round
    set slew_count [sta::max_slew_violation_count]
    set cap_count [sta::max_capacitance_violation_count]

    # Count a small excess that the violator count leaves out
    # In run route-12 the count gave 0 for a pin 0.5 fF over its 300 fF
    # limit, whose check slack was negative, and sign-off failed it.
    if {$slew_count == 0 && [sta::max_slew_check_slack] < 0} {
        set slew_count 1
    }
    if {$cap_count == 0 && [sta::max_capacitance_check_slack] < 0} {
        set cap_count 1
    }
    set setup_slack [sta::worst_slack_cmd max]
    # OpenSTA gives these slacks in seconds
    set hold_slack [sta::worst_slack_cmd min]
    puts "eco: round $round, extracted timing before repair"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators -digits 3
    puts "eco: round $round, $slew_count slew and $cap_count capacitance violations"
    if {$round > 1 && $slew_count == 0 && $cap_count == 0
            && $setup_slack >= 0 && $hold_slack >= 0.01e-9} {
        puts "eco: nothing left to repair after round [expr {$round - 1}]"
        break
    }
    if {$round > $last_round} {
        puts "eco: round $last_round left violations, and no round is left"
        break
    }
    set pins_before [eco_net_pins $block]

    # Repair slew, capacitance, setup and hold on the extracted wires
    # repair_design runs in the first round only. It counts an antenna
    # diode as a fanout load, and in run route-9 its second round buffered
    # 39 nets that only the first round's diodes put over the fanout limit
    # of 8. It judged the new buffers without wires, and they drove up to
    # 6.5 ns of slew and took setup to -0.629 ns. Later rounds split the
    # nets that extraction puts over a limit and repair timing.
    global_route -start_incremental
    puts "eco: round $round, [eco_split_nets $block] nets split"
    if {$round == 1} {
        repair_design_helper
    }
    repair_timing_helper
    detailed_placement
    check_placement -verbose

    # Find the nets whose pins changed or moved
    set pins_after [eco_net_pins $block]
    set changed [dict create]
    dict for {name signature} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
            dict set changed $name 1
        }
    }
    puts "eco: round $round, [dict size $changed] nets changed"
    if {![dict size $changed]} {
        global_route -end_incremental
        puts "eco: round $round changed nothing, so nothing is routed again"
        break
    }

    # Remove the wires of every changed net
    # Nets on SRAM and block pins are routed again too, because the router
    # cannot read back its own off-grid access wires to those pins (DRT-1010,
    # non-orthogonal wire).
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set edge_pin [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set edge_pin 1
            }
        }
        if {!$edge_pin && ![dict exists $changed [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: round $round, $rerouted nets to route again"

    # Route the changed nets
    # Round 2 of route-7's first attempt stopped here with GRT-0116, after
    # the first round's hold buffers. The detailed router clears a little
    # overflow, so the global router may leave some, and the congestion of
    # each round is written out.
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_round$round.rpt
    detailed_route {*}$::all_args

    # Repair antennas on the round's routing
    # The flow's own antenna repair is skipped at global and detailed
    # routing. repair_design counts an antenna diode as a fanout load, so
    # diodes placed before the first round made it buffer nets that only
    # the diodes put over the fanout limit of 8.
    for {set antenna_round 0} {$antenna_round < 5 && [check_antennas]} {incr antenna_round} {
        repair_antennas
        detailed_route {*}$::all_args
    }
}

# Route once more after the last reading
# extract_parasitics drops the router's patches from the wires, and in run
# route-9 the database written after the last reading had none: sign-off's
# routing check found 16,856 Metal2 and 2,518 Metal3 and Metal4 minimum-area
# violations. The router writes every wire back with its patches.
detailed_route {*}$::all_args
