# Clock insertion delay and skew by group

# Take a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "clock_skew: FAIL $message"
    exit 1
}

set results [setting RESULTS_DIR build/flow/results/ihp-sg13g2/dalby_spc/base]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set design [setting CORR_DESIGN $results/4_cts.odb]
set spef [setting CORR_SPEF ""]
set mode [setting CORR_MODE func]
set sram_lead [setting CORR_SRAM_LEAD 0.4]
set lead_tolerance [setting CORR_LEAD_TOLERANCE 0.15]

# With CORR_LATENCY=1 the script measures the latency table of the
# integration notes: all three corners, each with the views' SPEF of its
# corner from CORR_VIEWS, no on-chip variation derate and no port drivers,
# as the Liberty views are written.
set latency [setting CORR_LATENCY 0]
set views [setting CORR_VIEWS build/views]
set corners {slow fast}
if {$latency} {
    set corners {slow typ fast}
}

# Measure each corner in a session of its own
# A clock's latency mixes corners when several are loaded, so the script
# runs itself once per corner.
if {![info exists ::env(CORR_CORNER)]} {
    set failed 0
    foreach corner $corners {
        puts "clock_skew: $corner corner"
        if {[catch {exec env CORR_CORNER=$corner openroad -exit -no_init -no_splash -threads 1 [info script] \
                >@ stdout 2>@ stderr}]} {
            set failed 1
        }
    }
    if {$failed} {
        fail "a corner failed"
    }
    puts "clock_skew: PASS"
    exit 0
}
set corner $::env(CORR_CORNER)
if {$latency} {
    set spef $views/dalby_spc_$corner.spef
}

if {![file readable $design]} {
    fail "cannot read $design"
}
if {$spef ne "" && ![file readable $spef]} {
    fail "cannot read $spef"
}
set library_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_key)]} {
    fail "$library_key is not set; run in the flow's environment"
}

# Load the design with its tree
read_db $design
define_corners $corner
foreach library $::env($library_key) {
    read_liberty -corner $corner $library
}
set block [ord::get_db_block]
if {[llength [get_cells -quiet clkbuf*]] == 0} {
    fail "$design has no clock tree"
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted from [file tail $spef]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
if {$latency} {
    source flow/view_constraints.tcl
    view_read_constraints constraints/$mode.sdc
    unset_timing_derate
    set parasitics "$parasitics, no derate, no port drivers"
} else {
    read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
puts "clock_skew: [file tail $design], $corner corner, $mode mode, $parasitics"

source flow/clock_root.tcl

# Sort the clock pins into groups
# Clock gates are tree cells, not sinks. A register is gated when a clock
# gate lies between it and the clock port.
set groups {}
set register_of {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[string match *slgcp* [$master getName]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        continue
    }
    if {[$master isBlock]} {
        dict lappend groups "$clock sram" [list [get_full_name $pin] $arrival]
        continue
    }
    dict lappend groups "$clock registers" [list [get_full_name $pin] $arrival]
    dict set register_of [$inst getName] $arrival
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [lindex [clock_root $net] 1]} {
        dict lappend groups "$clock gated" [list [get_full_name $pin] $arrival]
    } else {
        dict lappend groups "$clock free" [list [get_full_name $pin] $arrival]
    }
}

# Find the port registers
# They are the registers that timing paths from data inputs end at, or that
# paths to outputs start from. Clocks, resets and the test controls are
# left out, since they carry no data.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_host rst_core_n rst_host_n test_mode scan_en}} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    dict set port_registers [[sta::sta_to_db_inst [$endpoint instance]] getName] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set startpoint [get_property $path startpoint]
    if {[$startpoint is_top_level_port]} {
        continue
    }
    dict set port_registers [[sta::sta_to_db_inst [$startpoint instance]] getName] 1
}
foreach pin [all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $port_registers $name] && [dict exists $register_of $name]} {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict lappend groups "$clock port" [list [get_full_name $pin] [dict get $register_of $name]]
    }
}

# Report each group
proc summary {entries} {
    set times {}
    foreach entry $entries {
        lappend times [lindex $entry 1]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {max($high - $mean, $mean - $low)}]
    return [list [llength $times] $low $mean $high [expr {$high - $low}] $offset]
}

puts [format "clock_skew: %-8s %-5s %-10s %6s %8s %8s %8s %8s %9s" clock corner group pins min mean max skew "off mean"]
set means {}
foreach clock {clk_core clk_host} {
    foreach group {registers free gated port sram} {
        if {![dict exists $groups "$clock $group"]} {
            continue
        }
        lassign [summary [dict get $groups "$clock $group"]] pins low mean high spread offset
        dict set means "$clock $group" $mean
        puts [format "clock_skew: %-8s %-5s %-10s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock $corner $group $pins $low $mean $high $spread $offset]
    }
}

# Name the earliest and latest register of each clock
foreach clock {clk_core clk_host} {
    if {![dict exists $groups "$clock registers"]} {
        continue
    }
    set sorted [lsort -real -index 1 [dict get $groups "$clock registers"]]
    puts [format "clock_skew: %s earliest %s at %.3f ns, latest %s at %.3f ns" $clock \
        [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1]]
}
if {![dict exists $means "clk_core registers"] || ![dict exists $means "clk_core sram"]} {
    fail "no clk_core registers or SRAM clock pins found"
}

# Report each SRAM clock's lead on the registers
# The SRAMs are clocked ahead of their wrapper registers by design. The
# lead is judged at the slow corner, where the SRAM read path binds.
set register_mean [dict get $means "clk_core registers"]
set failed 0
foreach entry [lsort -index 0 [dict get $groups "clk_core sram"]] {
    lassign $entry pin arrival
    set lead [expr {$register_mean - $arrival}]
    set verdict ""
    if {$corner eq "slow"} {
        set verdict [expr {abs($lead - $sram_lead) <= $lead_tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
    }
    puts [format "clock_skew: %-28s %8.3f ns, %6.3f ns ahead of the registers' mean %s" $pin $arrival $lead $verdict]
}
if {$failed} {
    fail [format "an SRAM clock lead is more than %.2f ns from %.2f ns" $lead_tolerance $sram_lead]
}
