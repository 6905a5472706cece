# Global-route slack against extracted slack

# Take a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "slack_correlation: FAIL $message"
    exit 1
}

set results [setting RESULTS_DIR build/flow/results/ihp-sg13g2/dalby_spc/base]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set design [setting CORR_DESIGN $results/6_final.odb]
set spef [setting CORR_SPEF $results/6_final.spef]
set setrc [setting CORR_SETRC $platform/setRC.tcl]
set estimate [setting CORR_ESTIMATE global_routing]
set mode [setting CORR_MODE func]
set sdc [setting CORR_SDC constraints/$mode.sdc]
set corner [setting CORR_CORNER slow]
set limit [setting CORR_LIMIT 0.25]
set count [setting CORR_COUNT 500]
set output [setting CORR_OUTPUT build/corr]
file mkdir $output

# Compare one mode's slack list
# Each line of a list is: endpoint, slack with estimated parasitics,
# slack with extracted parasitics, in ns. Returns 1 when the mode passes.
proc judge {mode list_file} {
    global limit count
    set channel [open $list_file r]
    set pairs {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
            close $channel
            fail "$list_file: cannot read the line '$line'"
        }
        lappend pairs $line
    }
    close $channel
    if {[llength $pairs] < $count} {
        fail "$mode: only [llength $pairs] timed endpoints in $list_file, $count needed"
    }

    # Take the worst endpoints by extracted slack
    set worst [lrange [lsort -real -increasing -index 2 $pairs] 0 [expr {$count - 1}]]
    set largest 0.0
    set sum 0.0
    set signed 0.0
    set ranked {}
    foreach pair $worst {
        lassign $pair endpoint estimated extracted
        set difference [expr {$estimated - $extracted}]
        set sum [expr {$sum + abs($difference)}]
        set signed [expr {$signed + $difference}]
        set largest [expr {max($largest, abs($difference))}]
        lappend ranked [list $endpoint $estimated $extracted $difference]
    }
    set mean [expr {$sum / $count}]
    set bias [expr {$signed / $count}]
    puts [format "slack_correlation: %s, %d worst endpoints by extracted slack (%.3f to %.3f ns)" $mode $count \
        [lindex $worst 0 2] [lindex $worst end 2]]
    puts [format "slack_correlation: %s, |estimate - extracted| max %.3f ns, mean %.3f ns, mean signed %+.3f ns" \
        $mode $largest $mean $bias]
    puts [format "slack_correlation: %8s %9s %9s  %s" "estimate" "extracted" "diff" "endpoint (10 largest differences)"]
    foreach entry [lrange [lsort -real -decreasing -command {apply {{a b} {
        expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : (abs([lindex $a 3]) > abs([lindex $b 3]) ? 1 : 0)}
    }}} $ranked] 0 9] {
        lassign $entry endpoint estimated extracted difference
        puts [format "slack_correlation: %8.3f %9.3f %+9.3f  %s" $estimated $extracted $difference $endpoint]
    }
    if {$largest > $limit} {
        puts [format "slack_correlation: %s FAIL, largest difference %.3f ns is above %.3f ns" $mode $largest $limit]
        return 0
    }
    puts [format "slack_correlation: %s PASS, every difference within %.3f ns" $mode $limit]
    return 1
}

# Judge a given slack list without timing
if {[info exists ::env(CORR_SLACKS)] && $::env(CORR_SLACKS) ne ""} {
    set list_file $::env(CORR_SLACKS)
    if {![file readable $list_file]} {
        fail "cannot read $list_file"
    }
    puts "slack_correlation: judging the slack list $list_file"
    if {![judge given $list_file]} {
        exit 1
    }
    exit 0
}

foreach path [list $design $spef $setrc] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set library_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_key)]} {
    fail "$library_key is not set; run in the flow's environment"
}

# Load the routed design at one corner
puts "slack_correlation: reading $design, $corner corner"
read_db $design
define_corners $corner
foreach library $::env($library_key) {
    read_liberty -corner $corner $library
}

# Collect the setup slack of every constrained endpoint
proc endpoint_slacks {} {
    global worst_slack
    set worst_slack 1e30
    set slacks {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e6} {
            continue
        }
        dict set slacks [get_full_name $pin] $slack
        set worst_slack [expr {min($worst_slack, $slack)}]
    }
    return $slacks
}

# Estimate the routed netlist's parasitics
# Global route runs again on the routed netlist with the flow's layer
# capacities, so the estimate is the one that global route would have given
# this netlist. With CORR_ESTIMATE=placement the placement estimate is
# compared instead.
puts "slack_correlation: $estimate estimate with the layer RC of $setrc"
source $setrc
if {$estimate eq "global_routing"} {
    source $platform/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
} elseif {$estimate eq "placement"} {
    estimate_parasitics -placement
} else {
    fail "CORR_ESTIMATE must be global_routing or placement, not $estimate"
}

# Time the mode with the estimate
# One session serves one mode, because read_sdc adds to what was read.
set ::clock_tree_built 1
puts "slack_correlation: timing $mode with the $estimate estimate"
read_sdc $sdc
set_propagated_clock [all_clocks]
set estimated [endpoint_slacks]
puts [format "slack_correlation: %s WNS %.3f ns with the %s estimate" $mode $worst_slack $estimate]

# Time the mode with the extraction
puts "slack_correlation: reading $spef"
read_spef $spef
set extracted [endpoint_slacks]
puts [format "slack_correlation: %s WNS %.3f ns with extracted parasitics" $mode $worst_slack]

# Write the paired list, then judge it
set list_file $output/slack_${mode}_$estimate.txt
set channel [open $list_file w]
puts $channel "# endpoint, setup slack (ns) with the $estimate estimate and with extracted parasitics, $corner corner, $mode mode"
puts $channel "# [file normalize $design]"
set missing 0
dict for {endpoint slack} $extracted {
    if {![dict exists $estimated $endpoint]} {
        incr missing
        continue
    }
    puts $channel [list $endpoint [format %.4f [dict get $estimated $endpoint]] [format %.4f $slack]]
}
close $channel
if {$missing} {
    puts "slack_correlation: $missing endpoints timed only with extracted parasitics, left out"
}
puts "slack_correlation: slack list in $list_file"
if {![judge $mode $list_file]} {
    fail "estimated slack is more than $limit ns from extracted slack"
}
puts "slack_correlation: PASS"
