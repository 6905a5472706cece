# Layer RC fit against extraction

# Take a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "rc_fit: FAIL $message"
    exit 1
}

set results [setting RESULTS_DIR build/flow/results/ihp-sg13g2/dalby_spc/base]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set design [setting CORR_DESIGN $results/6_final.odb]
set spef [setting CORR_SPEF $results/6_final.spef]
set setrc [setting CORR_SETRC $platform/setRC.tcl]
set limit [setting CORR_LIMIT 5.0]
set output [setting CORR_OUTPUT build/corr]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}

foreach path [list $design $setrc] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {$spef ne "extract" && ![file readable $spef]} {
    fail "cannot read $spef"
}
file mkdir $output

# Read the pre-route layer RC
# set_layer_rc takes kOhm/um and pF/um here, the units of the kit's Liberty.
set channel [open $setrc r]
set text [read $channel]
close $channel
set used {}
foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        dict set used $layer [list [expr {$resistance * 1e3}] [expr {$capacitance * 1e3}]]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
        dict set used $cut [list [expr {$resistance * 1e3}] 0.0]
    }
}
foreach layer [concat $layers $cuts] {
    if {![dict exists $used $layer]} {
        fail "$setrc has no set_layer_rc for $layer"
    }
}
puts "rc_fit: pre-route layer RC from $setrc"

# Load the routed design
puts "rc_fit: reading $design"
read_db $design
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Extract here when no SPEF is given
if {$spef eq "extract"} {
    set rules [setting CORR_RULES $platform/rcx_patterns.rules]
    puts "rc_fit: extracting with $rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef $output/rc_fit.spef
    write_spef $spef
}

# Measure routed length per layer and vias per cut layer
# Paths come from the wire decoder. A via moves the path to its other layer
# at the same point, so only point-to-point steps add length. Patch
# rectangles are left out. The decoder's opcodes are 0 to 3 for a new path,
# 4 and 5 for a point, 6 and 7 for a via and 12 for the end.
puts "rc_fit: measuring routed wires"
set lengths {}
set skipped_clock 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        incr skipped_clock
        continue
    }
    set tally [dict create]
    set layer ""
    set previous {}
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set previous {}
            }
            4 {
                set point [$decoder getPoint]
                if {[llength $previous]} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr tally $layer $step
                }
                set previous $point
            }
            5 {
                set point [lrange [$decoder getPoint_ext] 0 1]
                if {[llength $previous]} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr tally $layer $step
                }
                set previous $point
            }
            6 - 7 {
                if {$opcode == 6} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                set bottom [[$via getBottomLayer] getName]
                regexp {Metal(\d)} $bottom -> level
                dict incr tally "Via$level"
                set layer [[$decoder getLayer] getName]
            }
            12 {
                break
            }
        }
    }
    dict set lengths [string map {\\ {}} [$net getName]] $tally
}
puts "rc_fit: [dict size $lengths] routed signal nets, $skipped_clock clock nets left out"

# Read total wire R and C per net from the SPEF
# OpenRCX writes no pin capacitance (PIN_CAP NONE), so the D_NET total is
# wire capacitance to ground plus coupling, in the file's C_UNIT.
puts "rc_fit: reading $spef"
set channel [open $spef r]
set names {}
set extracted {}
set c_scale 1.0
set r_scale 1.0
set section ""
set net ""
while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*" && $section ne "res"} {
        if {$section eq "map" && [regexp {^\s*$} $line]} {
            set section ""
        }
        continue
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set c_scale [expr {$value * [dict get {PF 1e3 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    } elseif {$line eq "*NAME_MAP"} {
        set section map
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        set net [string map {\\ {}} $name]
        dict set extracted $net [list [expr {$total * $c_scale}] 0.0]
        set section net
    } elseif {$line eq "*RES"} {
        set section res
    } elseif {[string match {\*END*} $line]} {
        set section ""
    } elseif {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        lassign [dict get $extracted $net] capacitance resistance
        dict set extracted $net [list $capacitance [expr {$resistance + $value * $r_scale}]]
    }
}
close $channel
puts "rc_fit: [dict size $extracted] nets in the SPEF"

# Solve the normal equations of a least-squares fit
# Each row of a fit is {values target}. A term without data is left out of
# the fit and gets the value "".
proc least_squares {rows size} {
    set active {}
    for {set i 0} {$i < $size} {incr i} {
        foreach entry $rows {
            if {[lindex $entry 0 $i] != 0} {
                lappend active $i
                break
            }
        }
    }
    set count [llength $active]
    set matrix [lrepeat $count [lrepeat $count 0.0]]
    set vector [lrepeat $count 0.0]
    foreach entry $rows {
        lassign $entry values target
        for {set a 0} {$a < $count} {incr a} {
            set xa [lindex $values [lindex $active $a]]
            if {$xa == 0} {
                continue
            }
            lset vector $a [expr {[lindex $vector $a] + $xa * $target}]
            for {set b 0} {$b < $count} {incr b} {
                set xb [lindex $values [lindex $active $b]]
                lset matrix $a $b [expr {[lindex $matrix $a $b] + $xa * $xb}]
            }
        }
    }

    # Eliminate with partial pivoting
    for {set column 0} {$column < $count} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $count} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set swap [lindex $vector $column]
        lset vector $column [lindex $vector $pivot]
        lset vector $pivot $swap
        for {set row [expr {$column + 1}]} {$row < $count} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set k $column} {$k < $count} {incr k} {
                lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set solution [lrepeat $count 0.0]
    for {set row [expr {$count - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $vector $row]
        for {set k [expr {$row + 1}]} {$k < $count} {incr k} {
            set sum [expr {$sum - [lindex $matrix $row $k] * [lindex $solution $k]}]
        }
        lset solution $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    set result [lrepeat $size ""]
    foreach i $active value $solution {
        lset result $i $value
    }
    return $result
}

# Collect one row per net found in both the database and the SPEF
# Capacitance is fitted on layer lengths alone, because the estimator gives
# a via no capacitance. Resistance is fitted on lengths and via counts
# together, so that the vias of short nets do not inflate the wire figures.
set r_terms [concat $layers $cuts]
set rows {}
set c_rows {}
set r_rows {}
set unmatched 0
dict for {name tally} $lengths {
    if {![dict exists $extracted $name]} {
        incr unmatched
        continue
    }
    lassign [dict get $extracted $name] capacitance resistance
    set row {}
    foreach term $r_terms {
        set amount [expr {[dict exists $tally $term] ? [dict get $tally $term] : 0}]
        if {[string match Metal* $term]} {
            set amount [expr {double($amount) / $micron}]
        }
        lappend row $amount
    }
    if {[tcl::mathop::+ {*}[lrange $row 0 4]] <= 0} {
        continue
    }
    lappend rows [list $name $row $capacitance $resistance]
    lappend c_rows [list [lrange $row 0 4] $capacitance]
    lappend r_rows [list $row $resistance]
}
puts "rc_fit: [llength $rows] nets in the fit, $unmatched routed nets missing from the SPEF"
if {[llength $rows] < 100} {
    fail "too few nets to fit ([llength $rows])"
}
if {$unmatched > 0.01 * [dict size $lengths]} {
    fail "$unmatched routed nets have no SPEF entry; the SPEF does not belong to $design"
}
set c_fit [least_squares $c_rows 5]
set r_fit [least_squares $r_rows 9]

# Report the routed length per layer
set totals [lrepeat 9 0.0]
foreach entry $rows {
    set row [lindex $entry 1]
    for {set i 0} {$i < 9} {incr i} {
        lset totals $i [expr {[lindex $totals $i] + [lindex $row $i]}]
    }
}

# Compare fitted and pre-route values per layer
puts [format "rc_fit: %-7s %11s %10s %9s %9s %9s %9s %8s %8s  %s" layer "length(um)" "vias" \
    "R fit" "R used" "C fit" "C used" "dR(%)" "dC(%)" result]
puts "rc_fit:         R in ohm/um (ohm per via), C in fF/um"
set failed 0
for {set i 0} {$i < 9} {incr i} {
    set term [lindex $r_terms $i]
    lassign [dict get $used $term] r_used c_used
    set r_value [lindex $r_fit $i]
    if {$r_value eq ""} {
        set line [format "rc_fit: %-7s has no routed length or vias, so it cannot be judged" $term]
        if {$i < 5} {
            set failed 1
            append line ": FAIL"
        }
        puts $line
        continue
    }
    set r_deviation [expr {100.0 * ($r_used - $r_value) / $r_value}]
    if {$i < 5} {
        set c_value [lindex $c_fit $i]
        set c_deviation [expr {100.0 * ($c_used - $c_value) / $c_value}]
        set verdict [expr {abs($r_deviation) <= $limit && abs($c_deviation) <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        set line [format "rc_fit: %-7s %11.0f %10s %9.4f %9.4f %9.4f %9.4f %8.1f %8.1f  %s" $term \
            [lindex $totals $i] - $r_value $r_used $c_value $c_used $r_deviation $c_deviation $verdict]
    } else {
        set verdict [expr {abs($r_deviation) <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        set line [format "rc_fit: %-7s %11s %10.0f %9.3f %9.3f %9s %9s %8.1f %8s  %s" $term \
            - [lindex $totals $i] $r_value $r_used - - $r_deviation - $verdict]
    }
    puts $line
}

# Check the fit against every net
# The fitted values must give back the extracted totals; a poor aggregate
# means that the model leaves out something that the extraction contains.
set c_sum 0.0
set c_model 0.0
set c_used_sum 0.0
set r_sum 0.0
set r_model 0.0
foreach entry $rows {
    lassign $entry name row capacitance resistance
    set c_sum [expr {$c_sum + $capacitance}]
    set r_sum [expr {$r_sum + $resistance}]
    for {set i 0} {$i < 9} {incr i} {
        set amount [lindex $row $i]
        if {$amount == 0} {
            continue
        }
        set r_model [expr {$r_model + $amount * [lindex $r_fit $i]}]
        if {$i < 5} {
            set c_model [expr {$c_model + $amount * [lindex $c_fit $i]}]
            set c_used_sum [expr {$c_used_sum + $amount * [lindex [dict get $used [lindex $r_terms $i]] 1]}]
        }
    }
}
puts [format "rc_fit: all nets, extracted C %.1f pF, fitted %.1f pF (%+.2f%%), pre-route values %.1f pF (%+.2f%%)" \
    [expr {$c_sum / 1e3}] [expr {$c_model / 1e3}] [expr {100.0 * ($c_model - $c_sum) / $c_sum}] \
    [expr {$c_used_sum / 1e3}] [expr {100.0 * ($c_used_sum - $c_sum) / $c_sum}]]
puts [format "rc_fit: all nets, extracted R %.1f kOhm, fitted %.1f kOhm (%+.2f%%)" \
    [expr {$r_sum / 1e3}] [expr {$r_model / 1e3}] [expr {100.0 * ($r_model - $r_sum) / $r_sum}]]

# Print the fitted values for the technology set-up
puts "rc_fit: fitted values in set_layer_rc form (kOhm/um, pF/um):"
for {set i 0} {$i < 5} {incr i} {
    if {[lindex $r_fit $i] eq ""} {
        continue
    }
    puts [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" [lindex $layers $i] \
        [expr {[lindex $r_fit $i] / 1e3}] [expr {[lindex $c_fit $i] / 1e3}]]
}
for {set i 5} {$i < 9} {incr i} {
    if {[lindex $r_fit $i] eq ""} {
        continue
    }
    puts [format "set_layer_rc -via %s -resistance %.4E" [lindex $r_terms $i] [expr {[lindex $r_fit $i] / 1e3}]]
}

# Keep the per-net table for the record
set table [open $output/rc_fit_nets.csv w]
puts $table "net,[join $r_terms ,],extracted_c_ff,extracted_r_ohm"
foreach entry $rows {
    lassign $entry name row capacitance resistance
    puts $table "$name,[join $row ,],$capacitance,$resistance"
}
close $table
puts "rc_fit: per-net lengths and totals in $output/rc_fit_nets.csv"

if {$failed} {
    fail "layer RC before routing is more than $limit% from extraction"
}
puts "rc_fit: PASS every layer within $limit%"
