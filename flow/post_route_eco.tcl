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
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_dir/5_2_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $eco_dir/5_2_eco_fast.spef
read_spef -corner slow $eco_dir/5_2_eco_slow.spef
read_spef -corner fast $eco_dir/5_2_eco_fast.spef
set_propagated_clock [all_clocks]

puts "eco: extracted timing before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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
set pins_before [eco_net_pins $block]

# Repair slew, capacitance, setup and hold on the extracted wires
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Remove the wires of every changed net
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set signature {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend signature [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }
    # Route nets on SRAM and block pins again too
    # The router cannot read back its own off-grid access wires to those
    # pins (DRT-1010, non-orthogonal wire).
    set edge_pin [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set edge_pin 1
        }
    }
    if {!$edge_pin && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $signature]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route {*}$::all_args

# Repair antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
}
