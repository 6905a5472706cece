# After the clock tree

# Read the constraints again on the built tree
# The port budgets follow the tree's mean arrival, which exists only now.
# SDC_FILE is no longer set in this stage, so the path comes under a name of
# the project's own.
set ::clock_tree_built 1
read_sdc $::env(DALBY_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_root.tcl]

source [file join [file dirname [info script]] clock_leaves.tcl]

# Measure the mean clock arrival at the clk_core registers
# This comes after the leaf split, which delays the registers of the split
# leaves, and counts the clk_core registers alone, as the skew check does.
estimate_parasitics -placement
set block [ord::get_db_block]
set register_sum 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} {
        continue
    }
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
puts [format "post_cts: mean clk_core register clock arrival %.3f ns over %d registers" $register_mean $register_count]

# Clock the SRAMs about 0.4 ns ahead of their registers
# The SRAM read is the binding path, so its launch moves earlier. Only nets
# ahead of every clock gate qualify, because the SRAMs run ungated. In run
# route-8 each SRAM clock went to the nearest tree net whose own arrival lay
# within 0.15 ns of the target, and the wire of up to 305 um to the SRAM
# left two SRAMs 0.248 ns ahead instead of 0.4. Each SRAM now tries the
# nearest tree nets that arrive up to 0.3 ns before the target, measures its
# clock pin's arrival on each with that wire, and keeps the one closest to
# the target.
set sram_lead 0.4
set target [expr {$register_mean - $sram_lead}]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match clkbuf* [$inst getName]] || [$master isBlock]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    if {[clock_root [$output getNet]] ne {clk_core 0}} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$arrival eq "" || $arrival < $target - 0.3 || $arrival > $target + 0.05} {
        continue
    }
    lappend candidates [list [$output getNet] [$inst getLocation] $arrival]
}
puts "post_cts: [llength $candidates] tree nets from 0.3 ns before to 0.05 ns after [format %.3f $target] ns"

proc sram_clock_arrival {inst} {
    estimate_parasitics -placement
    return [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
}

set tries_per_sram 6
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set before [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    if {abs($before - $target) <= 0.05} {
        puts [format "post_cts: %s clock already at %.3f ns" [$inst getName] $before]
        continue
    }
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set by_distance {}
    foreach candidate $candidates {
        lassign $candidate net location arrival
        lassign $location x y
        lappend by_distance [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set by_distance [lsort -integer -index 1 $by_distance]

    # Measure the nearest candidates with their wire to the SRAM
    set leaf [$clock_pin getNet]
    set best $leaf
    set best_distance 0
    set best_arrival $before
    foreach candidate [lrange $by_distance 0 [expr {$tries_per_sram - 1}]] {
        lassign $candidate net distance
        $clock_pin disconnect
        $clock_pin connect $net
        set arrival [sram_clock_arrival $inst]
        puts [format "post_cts: %s on %s, %.0f um away: %.3f ns" \
            [$inst getName] [$net getName] [ord::dbu_to_microns $distance] $arrival]
        if {abs($arrival - $target) < abs($best_arrival - $target)} {
            set best $net
            set best_distance $distance
            set best_arrival $arrival
        }
        if {abs($arrival - $target) <= 0.05} {
            break
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    if {$best eq $leaf} {
        puts [format "post_cts: no tree net brings %s nearer the target, its clock stays at %.3f ns" \
            [$inst getName] $before]
        continue
    }

    # Remove a leaf buffer that is left without loads
    if {[llength [$leaf getITerms]] == 1} {
        set driver [[lindex [$leaf getITerms] 0] getInst]
        puts "post_cts: removing [$driver getName], which drove only the SRAM"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
    }
    puts [format "post_cts: %s clock moved to %s, %.0f um away, was %.3f ns" \
        [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance] $before]
}

# Report the SRAM clocks against the registers
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        puts [format "post_cts: %s clock at %.3f ns, %.3f ns ahead of the registers' mean" \
            [$inst getName] $arrival [expr {$register_mean - $arrival}]]
    }
}

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
