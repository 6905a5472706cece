# Placed timing, congestion and picture

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed $::env(RESULTS_DIR)/3_place.odb
set output $::env(WORK_HOME)/place
file mkdir $output
read_db $placed

# Time the functional mode with placement parasitics
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "place_report: setup at the slow corner, functional mode"
report_worst_slack -max -digits 3
report_tns -digits 3
puts "place_report: hold, functional mode"
report_worst_slack -min -digits 3

# List the worst setup paths by start and end point
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
puts [format "place_report: %-8s %-60s %s" slack startpoint endpoint]
foreach path $paths {
    puts [format "place_report: %8.3f %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3

# Count the violating endpoints per clock
foreach clock {clk_core clk_host} {
    set failing [find_timing_paths -path_delay max -to [get_clocks $clock] -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts "place_report: [llength $failing] setup endpoints below zero slack on $clock"
}

# Repair setup on the placed design
# This is the repair that the clock-tree stage runs. It is applied here to
# the session's copy only, so that the report shows what the RTL leaves to
# sizing and buffering. The database on disk is not changed. It must come
# before the global route below, whose parasitics it would otherwise read.
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,clone,split"
estimate_parasitics -placement
puts "place_report: setup after repair_timing, slow corner, functional mode"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_design_area

# Estimate congestion with a global route
# The route is only an estimate here; it is not kept.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_report_file $output/congestion.rpt -verbose

# Draw the placement
# KLayout draws the boxes that this list gives, one kind a line.
set boxes [open $output/boxes.txt w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $boxes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            puts $boxes "halo [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
        }
    } elseif {[$inst isPlaced]} {
        puts $boxes "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
            puts $boxes "pin [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 4000}] [expr {[$box xMax] + 4000}] [expr {[$box yMax] + 4000}]"
        }
    }
}
close $boxes
exec klayout -zz -r flow/picture.py -rd boxes=$output/boxes.txt \
    -rd image=$::env(WORK_HOME)/placement.png -rd width=800 >@ stdout 2>@ stderr
puts "place_report: picture in $::env(WORK_HOME)/placement.png"

