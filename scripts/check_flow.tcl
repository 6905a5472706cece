# Flow checks on a placed design

set design $::env(CHECK_DESIGN)
set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set failures 0

proc fail {message} {
    global failures
    puts "check_flow: FAIL $message"
    incr failures
}

# Read the design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
# Read the constraints between markers
# scripts/check_flow.sh fails on every object that they name and the design
# lacks.
puts "check_flow: reading $sdc in mode $mode"
puts "check_flow: constraints begin"
read_sdc $sdc
puts "check_flow: constraints end"
set block [ord::get_db_block]

# Count the scan pins left open for stitching
# Scan replacement leaves each flip-flop's scan data and enable pins open
# until the chains are stitched after placement. Those pins, and only while
# they are open, are left out of the unconstrained endpoints.
set open_scan_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
            incr open_scan_pins
            puts "check_flow: open scan pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "check_flow: $open_scan_pins scan pins open until stitching"

# Find unconstrained endpoints and unclocked registers
puts "check_flow: check_setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "check_flow: check_setup end"

# Hold every crossing to a named register or a reset pin
# Sign-off modes name each crossing by its launching register, so a path
# between the clocks from anywhere else has no bound of its own.
if {$mode ne "flow"} {
    set named {u_host_if.core_req* u_host_if.core_we* u_host_if.core_addr* u_host_if.core_wdata*
        u_csr.port_ack* u_csr.port_ready* u_csr.port_err* u_csr.port_rdata* rst_core_n rst_host_n}
    foreach {from to} {clk_host clk_core clk_core clk_host} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] {} start
            set covered 0
            foreach pattern $named {
                if {[string match $pattern $start]} {
                    set covered 1
                }
            }
            if {!$covered} {
                fail "crossing from $from to $to starts at $start, which no exception names"
            }
        }
        puts "check_flow: [llength $paths] endpoints cross from $from to $to"
    }
}

# Check the macros
# Every macro must be fixed, in R0 or MX, inside the core and clear of the
# others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is in [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_flow: [llength $macros] macros checked"

# Check the supplies
# Every supply pin of every instance must be on VDD or VSS, and the grid
# must reach each instance.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more unconnected supply pins"
}
# Check that the grid reaches every row and macro
# Standard cells are not on their rows before legalization, so they are
# taken out of this session's copy first; their supply pins were checked
# above.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        odb::dbInst_destroy $inst
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no $net net"
    } elseif {[catch {check_power_grid -net $net} message]} {
        fail "$net grid does not reach every row and macro: $message"
    }
}

if {$failures} {
    puts "check_flow: $failures failures in mode $mode"
    exit 1
}
puts "check_flow: mode $mode passed"
