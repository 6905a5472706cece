# Setup slack by stage against the routed result

# Take a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "stage_margin: FAIL $message"
    exit 1
}

set results [setting RESULTS_DIR build/flow/results/ihp-sg13g2/dalby_spc/base]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set output [setting CORR_OUTPUT build/corr]
set mode [setting CORR_MODE func]
set corner slow
set stages {
    place {3_place.odb placement ideal}
    cts {4_cts.odb placement propagated}
    grt {5_1_grt.odb global_routing propagated}
    route {6_final.odb extracted propagated}
}

# Time one stage's database
# Each stage runs in a session of its own, one database to a session.
set stage [setting CORR_STAGE ""]
if {$stage ne ""} {
    lassign [dict get $stages $stage] file parasitics clocks
    set design [setting CORR_[string toupper $stage] $results/$file]
    if {![file readable $design]} {
        fail "cannot read $design"
    }
    if {![info exists ::env(SLOW_LIB_FILES)]} {
        fail "SLOW_LIB_FILES is not set; run in the flow's environment"
    }
    read_db $design
    define_corners $corner
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner $corner $library
    }
    source [setting CORR_SETRC $platform/setRC.tcl]

    # Give the stage its own parasitics
    # The global-route database keeps its route guides, so the estimate
    # needs no new route; without guides the route is run again.
    switch $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            if {[catch {estimate_parasitics -global_routing}]} {
                source $platform/fastroute.tcl
                global_route -allow_congestion
                estimate_parasitics -global_routing
            }
        }
        extracted {
            # Read the slow view's parasitics, because sign-off times the
            # slow corner with 1.12 times the extracted capacitance.
            set spef [setting CORR_SPEF [setting CORR_VIEWS build/views]/dalby_spc_slow.spef]
            if {![file readable $spef]} {
                fail "cannot read $spef"
            }
            read_spef $spef
        }
    }

    # Read the constraints as the flow did at this stage
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    read_sdc constraints/$mode.sdc
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "stage_margin: stage %s wns %.4f tns %.3f design %s" $stage $wns $tns [file normalize $design]]
    exit 0
}

# Judge a list of stage results
# A list holds lines "stage NAME wns WNS tns TNS design PATH" and
# "margin STAGE NS", with margins as the technology set-up states them.
proc judge {list_file} {
    set channel [open $list_file r]
    set wns {}
    set margins {}
    while {[gets $channel line] >= 0} {
        if {[regexp {stage_margin: stage (\S+) wns (\S+) tns (\S+)} $line -> stage value total]} {
            dict set wns $stage $value
        } elseif {[regexp {^margin (\S+) (\S+)} $line -> stage value]} {
            dict set margins $stage $value
        }
    }
    close $channel
    foreach stage {place cts grt route} {
        if {![dict exists $wns $stage]} {
            fail "$list_file has no WNS for stage $stage"
        }
    }
    foreach stage {PLACE CTS GRT} {
        if {![dict exists $margins $stage] || ![string is double -strict [dict get $margins $stage]]} {
            fail "$list_file has no margin for $stage"
        }
    }

    # Print the step from each stage to the next
    puts [format "stage_margin: %-6s %9s %14s" stage "WNS (ns)" "next - this"]
    set previous ""
    foreach stage {place cts grt route} {
        set step ""
        if {$stage ne "route"} {
            set next [lindex {place cts grt route} [expr {[lsearch {place cts grt route} $stage] + 1}]]
            set step [format %+.3f [expr {[dict get $wns $next] - [dict get $wns $stage]}]]
        }
        puts [format "stage_margin: %-6s %9.3f %14s" $stage [dict get $wns $stage] $step]
    }

    # Judge the routed WNS against each stage less its margin
    # The specification binds the clock-tree stage; the other two lines show
    # how the margins of placement and global route stand.
    set route [dict get $wns route]
    set passed 1
    foreach {stage key} {place PLACE cts CTS grt GRT} {
        set margin [dict get $margins $key]
        set value [expr {$route - ([dict get $wns $stage] - $margin)}]
        set verdict [expr {$value >= 0 ? "PASS" : "FAIL"}]
        if {$stage eq "cts"} {
            if {$verdict eq "FAIL"} {
                set passed 0
            }
        } else {
            set verdict "$verdict (not a target)"
        }
        puts [format "stage_margin: route WNS - (%s WNS - %s margin %.3f) = %+.3f ns %s" $stage $key $margin $value $verdict]
    }
    return $passed
}

set list_file [setting CORR_STAGES ""]
if {$list_file ne ""} {
    if {![file readable $list_file]} {
        fail "cannot read $list_file"
    }
    puts "stage_margin: judging the stage list $list_file"
    if {![judge $list_file]} {
        fail "routed WNS is worse than the clock-tree WNS less its margin"
    }
    puts "stage_margin: PASS"
    exit 0
}

# Time every stage side by side
file mkdir $output
set running {}
foreach stage [dict keys $stages] {
    set log $output/stage_$stage.log
    puts "stage_margin: timing $stage, log in $log"
    set pipe [open "|env CORR_STAGE=$stage openroad -exit -no_init -no_splash -threads 1 [info script] >& $log" w]
    lappend running $stage $pipe
}
set failed 0
foreach {stage pipe} $running {
    if {[catch {close $pipe}]} {
        puts "stage_margin: $stage failed, see $output/stage_$stage.log"
        set failed 1
    }
}
if {$failed} {
    fail "a stage could not be timed"
}

# Collect the results with the margins in force
set list_file $output/stage_margin.txt
set channel [open $list_file w]
puts $channel "# setup WNS and TNS by stage, $corner corner, $mode mode"
foreach stage [dict keys $stages] {
    set log [open $output/stage_$stage.log r]
    foreach line [split [read $log] \n] {
        if {[string match "stage_margin: stage *" $line]} {
            puts $channel $line
            puts $line
        }
    }
    close $log
}
set config [open $platform/config.mk r]
foreach line [split [read $config] \n] {
    if {[regexp {^export (\w+)_SETUP_MARGIN\s*=\s*(\S+)} $line -> stage value]} {
        puts $channel "margin $stage $value"
    }
}
close $config
close $channel
puts "stage_margin: stage list in $list_file"

if {![judge $list_file]} {
    fail "routed WNS is worse than the clock-tree WNS less its margin"
}
puts "stage_margin: PASS"
