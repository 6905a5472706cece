# Layer RC against extraction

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
set rules [setting CORR_RULES $platform/rcx_patterns.rules]
set limit [setting CORR_LIMIT 5.0]
set spread_limit [setting CORR_SPREAD [expr {$limit / 2.0}]]
set output [setting CORR_OUTPUT build/corr]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}
set terms [concat $layers $cuts]

foreach path [list $design $setrc $rules] {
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
foreach term $terms {
    if {![dict exists $used $term]} {
        fail "$setrc has no set_layer_rc for $term"
    }
}
puts "rc_fit: pre-route layer RC from $setrc"

# Load the routed design
puts "rc_fit: reading $design"
read_db $design
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Extract the routed block
# Series merging is turned off (-max_res 0, -no_merge_via_res), so that each
# resistor of the network stands for one wire segment or one via. With the
# defaults a resistor runs through vias onto other layers. The net totals
# stay those of the flow's extraction, which is checked below.
puts "rc_fit: extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res
if {$spef eq "extract"} {
    set spef $output/rc_fit.spef
    write_spef $spef
}

# Measure routed length per layer and vias per cut layer
# Paths come from the wire decoder. A via moves the path to its other layer
# at the same point, so only point-to-point steps add length. Patch
# rectangles add no length. The decoder's opcodes are 0 to 3 for a new path,
# 4 and 5 for a point, 6 and 7 for a via, 8 for a patch and 12 for the end.
# Each step, via and patch is also filed under its junction id, which is the
# shape id that the extracted network gives its resistor. The wire must be
# read after the extraction, because OpenRCX rewrites it in tree order (and
# drops the router's patches), and the shape ids refer to that wire.
puts "rc_fit: measuring routed wires and their share of the extracted network"
set lengths {}
set shares {}
set kinds {}
set skipped_clock 0
set decoder [odb::dbWireDecoder]
set position {}
foreach term $terms {
    dict set position $term [dict size $position]
}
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
    array unset shape_of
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
            4 - 5 {
                if {$opcode == 4} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {[llength $previous]} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr tally $layer $step
                    set shape_of([$decoder getJunctionId]) $layer
                }
                set previous $point
            }
            6 - 7 {
                if {$opcode == 6} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                regexp {Metal(\d)} [[$via getBottomLayer] getName] -> level
                dict incr tally "Via$level"
                set shape_of([$decoder getJunctionId]) "Via$level"
                set layer [[$decoder getLayer] getName]
            }
            8 {
                set shape_of([$decoder getJunctionId]) $layer
            }
            12 {
                break
            }
        }
    }

    # Sum each resistor's R and C under the shape that it stands for
    # getCapacitance with a Miller factor of 1 gives the resistor's ground
    # capacitance plus the full coupling at its target node.
    set c_part [lrepeat 9 0.0]
    set r_part [lrepeat 9 0.0]
    set aside [dict create other_c 0.0 other_r 0.0]
    foreach rseg [$net getRSegs] {
        set id [$rseg getShapeId]
        set capacitance [$rseg getCapacitance 0 1.0]
        set resistance [$rseg getResistance 0]
        if {![info exists shape_of($id)] || ![dict exists $position $shape_of($id)]} {
            dict set aside other_c [expr {[dict get $aside other_c] + $capacitance}]
            dict set aside other_r [expr {[dict get $aside other_r] + $resistance}]
            continue
        }
        set i [dict get $position $shape_of($id)]
        lset c_part $i [expr {[lindex $c_part $i] + $capacitance}]
        lset r_part $i [expr {[lindex $r_part $i] + $resistance}]
    }

    # Mark nets on macro pins and block ports
    # Their pin shapes and off-grid access wires extract as wire that the
    # decoder does not measure, so they stay out of the fit and the
    # measurement.
    set kind plain
    if {[llength [$net getBTerms]]} {
        set kind port
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set kind macro
            break
        }
    }
    set name [string map {\\ {}} [$net getName]]
    dict set lengths $name $tally
    dict set shares $name [list $c_part $r_part $aside]
    dict set kinds $name $kind
}
puts "rc_fit: [dict size $lengths] routed signal nets, $skipped_clock clock nets left out"

# Read each net's R and C from the SPEF
# The D_NET total is kept with its ground and coupling parts, so that a net
# whose parts do not add up to its total can be left out. Coupling counts in
# full on both nets, as the estimator grounds it.
puts "rc_fit: reading $spef"
set channel [open $spef r]
set names {}
set extracted {}
set c_scale 1.0
set r_scale 1.0
set pin_cap ""
set section ""
set net ""
while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first ne "*" && $section ni {cap res}} {
        if {$section eq "map" && [regexp {^\s*$} $line]} {
            set section ""
        }
        continue
    }
    if {[regexp {^\*DESIGN_FLOW.*"PIN_CAP\s+(\w+)"} $line -> pin_cap]} {
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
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
        set total [expr {$total * $c_scale}]
        set ground 0.0
        set coupling 0.0
        set resistance 0.0
        set section net
    } elseif {$line eq "*CAP"} {
        set section cap
    } elseif {$line eq "*RES"} {
        set section res
    } elseif {[string match {\*END*} $line]} {
        if {$net ne ""} {
            dict set extracted $net [list $total $ground $coupling $resistance]
        }
        set net ""
        set section ""
    } elseif {$section eq "cap"} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 3} {
            set ground [expr {$ground + [lindex $fields 2] * $c_scale}]
        } elseif {[llength $fields] == 4} {
            set coupling [expr {$coupling + [lindex $fields 3] * $c_scale}]
        }
    } elseif {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
        set resistance [expr {$resistance + $value * $r_scale}]
    }
}
close $channel
puts "rc_fit: [dict size $extracted] nets in the SPEF, PIN_CAP [expr {$pin_cap eq "" ? "not stated" : $pin_cap}]"

# Pin capacitance inside the totals would be fitted as wire
if {[string toupper $pin_cap] ne "NONE"} {
    fail "$spef does not state PIN_CAP NONE, so its totals may hold pin loads"
}

# Choose the nets of the fit
set rows {}
set unmatched 0
set left_out [dict create macro 0 port 0 parts 0]
dict for {name tally} $lengths {
    if {![dict exists $extracted $name]} {
        incr unmatched
        continue
    }
    set row {}
    foreach term $terms {
        set amount [expr {[dict exists $tally $term] ? [dict get $tally $term] : 0}]
        if {[string match Metal* $term]} {
            set amount [expr {double($amount) / $micron}]
        }
        lappend row $amount
    }
    set length [tcl::mathop::+ {*}[lrange $row 0 4]]
    if {$length <= 0} {
        continue
    }
    lassign [dict get $extracted $name] total ground coupling resistance
    set kind [dict get $kinds $name]
    if {$kind ne "plain"} {
        dict incr left_out $kind
        continue
    }
    if {abs($ground + $coupling - $total) > 0.01 * $total + 1e-4} {
        dict incr left_out parts
        continue
    }
    lappend rows [list $name $row $length $total $resistance $ground $coupling {*}[dict get $shares $name]]
}
puts "rc_fit: [llength $rows] nets in the fit; left out: [dict get $left_out macro] on macro pins,\
[dict get $left_out port] on block ports, [dict get $left_out parts] whose SPEF parts miss the total,\
$unmatched without a SPEF entry"
if {[llength $rows] < 100} {
    fail "too few nets to fit ([llength $rows])"
}
if {$unmatched > 0.01 * [dict size $lengths]} {
    fail "$unmatched routed nets have no SPEF entry; the SPEF does not belong to $design"
}

# Check the extracted network against the SPEF totals
# A net's resistors must add up to its SPEF total C and R, and each resistor
# must stand for a wire step, via or patch of the net, or the layer figures
# would not describe the extraction that the block is timed with.
set sums [dict create network_c 0.0 spef_c 0.0 network_r 0.0 spef_r 0.0 via_c 0.0 other_c 0.0 other_r 0.0]
set off_c 0
set off_r 0
foreach entry $rows {
    lassign $entry name row length total resistance ground coupling c_part r_part aside
    set network_c [expr {[tcl::mathop::+ {*}$c_part] + [dict get $aside other_c]}]
    set network_r [expr {[tcl::mathop::+ {*}$r_part] + [dict get $aside other_r]}]
    if {abs($network_c - $total) > 0.01 * $total + 1e-3} {
        incr off_c
    }
    if {abs($network_r - $resistance) > 0.01 * $resistance + 0.1} {
        incr off_r
    }
    foreach {key value} [list network_c $network_c spef_c $total network_r $network_r spef_r $resistance \
        via_c [tcl::mathop::+ {*}[lrange $c_part 5 8]]] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
    dict for {key value} $aside {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
}
set c_gap [expr {100.0 * ([dict get $sums network_c] - [dict get $sums spef_c]) / [dict get $sums spef_c]}]
set r_gap [expr {100.0 * ([dict get $sums network_r] - [dict get $sums spef_r]) / [dict get $sums spef_r]}]
puts [format "rc_fit: extracted network against the SPEF, C %.1f pF against %.1f pF (%+.3f%%), R %.1f kOhm against %.1f kOhm (%+.3f%%)" \
    [expr {[dict get $sums network_c] / 1e3}] [expr {[dict get $sums spef_c] / 1e3}] $c_gap \
    [expr {[dict get $sums network_r] / 1e3}] [expr {[dict get $sums spef_r] / 1e3}] $r_gap]
puts "rc_fit: nets more than 1% off their SPEF total: $off_c in C, $off_r in R"
puts [format "rc_fit: C on vias %.1f fF, on resistors of no known shape %.1f fF (R %.1f ohm)" \
    [dict get $sums via_c] [dict get $sums other_c] [dict get $sums other_r]]
if {abs($c_gap) > 0.1 || abs($r_gap) > 0.1} {
    fail "the extracted network does not add up to the totals of $spef"
}
if {$off_c > 0.01 * [llength $rows] || $off_r > 0.01 * [llength $rows]} {
    fail "more than 1% of the nets have an extracted network that misses their SPEF total"
}
if {[dict get $sums other_c] > 1e-3 * [dict get $sums network_c] || [dict get $sums other_r] > 1e-3 * [dict get $sums network_r]} {
    fail "resistors of no known shape hold more than 0.1% of the extracted R or C"
}

# Invert a small dense matrix
proc invert {matrix} {
    set size [llength $matrix]
    set work {}
    for {set i 0} {$i < $size} {incr i} {
        set unit [lrepeat $size 0.0]
        lset unit $i 1.0
        lappend work [concat [lindex $matrix $i] $unit]
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $work $row $column]) > abs([lindex $work $pivot $column])} {
                set pivot $row
            }
        }
        set swap [lindex $work $column]
        lset work $column [lindex $work $pivot]
        lset work $pivot $swap
        set divisor [lindex $work $column $column]
        set scaled {}
        foreach value [lindex $work $column] {
            lappend scaled [expr {$value / $divisor}]
        }
        lset work $column $scaled
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} {
                continue
            }
            set factor [lindex $work $row $column]
            if {$factor == 0} {
                continue
            }
            set updated {}
            foreach value [lindex $work $row] pivot_value $scaled {
                lappend updated [expr {$value - $factor * $pivot_value}]
            }
            lset work $row $updated
        }
    }
    set inverse {}
    foreach row $work {
        lappend inverse [lrange $row $size end]
    }
    return $inverse
}

# Fit one quantity by weighted least squares
# Each row is {values target length}. Rows are weighted by 1/length, so that
# every micrometre of wire counts the same and long nets do not outweigh the
# rest. The spread is the heteroscedasticity-consistent (sandwich) standard
# error, because the scatter of a net's C grows with its length. A term
# without data gets "" for its value and spread.
proc fit {rows size} {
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
    set normal [lrepeat $count [lrepeat $count 0.0]]
    set vector [lrepeat $count 0.0]
    foreach entry $rows {
        lassign $entry values target length
        set weight [expr {1.0 / $length}]
        set x {}
        foreach i $active {
            lappend x [lindex $values $i]
        }
        for {set a 0} {$a < $count} {incr a} {
            set xa [lindex $x $a]
            if {$xa == 0} {
                continue
            }
            lset vector $a [expr {[lindex $vector $a] + $weight * $xa * $target}]
            for {set b 0} {$b < $count} {incr b} {
                set xb [lindex $x $b]
                if {$xb != 0} {
                    lset normal $a $b [expr {[lindex $normal $a $b] + $weight * $xa * $xb}]
                }
            }
        }
    }
    set inverse [invert $normal]
    set solution {}
    foreach row $inverse {
        set sum 0.0
        foreach value $row term $vector {
            set sum [expr {$sum + $value * $term}]
        }
        lappend solution $sum
    }

    # Sum the weighted residuals for the sandwich
    set meat [lrepeat $count [lrepeat $count 0.0]]
    foreach entry $rows {
        lassign $entry values target length
        set weight [expr {1.0 / $length}]
        set x {}
        foreach i $active {
            lappend x [lindex $values $i]
        }
        set residual $target
        foreach xa $x value $solution {
            set residual [expr {$residual - $xa * $value}]
        }
        set factor [expr {$weight * $weight * $residual * $residual}]
        for {set a 0} {$a < $count} {incr a} {
            set xa [lindex $x $a]
            if {$xa == 0} {
                continue
            }
            for {set b 0} {$b < $count} {incr b} {
                set xb [lindex $x $b]
                if {$xb != 0} {
                    lset meat $a $b [expr {[lindex $meat $a $b] + $factor * $xa * $xb}]
                }
            }
        }
    }
    set correction [expr {double([llength $rows]) / max(1, [llength $rows] - $count)}]
    set values [lrepeat $size ""]
    set errors [lrepeat $size ""]
    for {set a 0} {$a < $count} {incr a} {
        set variance 0.0
        for {set j 0} {$j < $count} {incr j} {
            for {set k 0} {$k < $count} {incr k} {
                set variance [expr {$variance + [lindex $inverse $a $j] * [lindex $meat $j $k] * [lindex $inverse $k $a]}]
            }
        }
        lset values [lindex $active $a] [lindex $solution $a]
        lset errors [lindex $active $a] [expr {sqrt(max(0.0, $variance * $correction))}]
    }
    return [list $values $errors]
}

# Fit C on layer lengths and R on lengths and vias
# Capacitance has no via term, because the estimator gives a via no
# capacitance. Resistance takes the via counts as terms of their own, so
# that the vias of short nets do not inflate the wire figures.
puts "rc_fit: fitting [llength $rows] nets"
set c_rows {}
set r_rows {}
foreach entry $rows {
    lassign $entry name row length total resistance
    lappend c_rows [list [lrange $row 0 4] $total $length]
    lappend r_rows [list $row $resistance $length]
}
lassign [fit $c_rows 5] c_fit c_error
lassign [fit $r_rows 9] r_fit r_error

# Measure each layer's R and C from its own resistors
# The value is the layer's extracted R or C summed over the nets of the fit,
# divided by its routed length (or its via count) over the same nets. Its
# standard error is that of a ratio estimator clustered by net, from the
# residuals of the nets about the value, and the spread is the
# length-weighted standard deviation of a net's own value. A term without
# data gets "" for each figure.
proc measure {pairs} {
    set amount 0.0
    set base 0.0
    set count 0
    foreach pair $pairs {
        lassign $pair part size
        if {$part == 0 && $size == 0} {
            continue
        }
        set amount [expr {$amount + $part}]
        set base [expr {$base + $size}]
        incr count
    }
    if {$base <= 0 || $count < 2} {
        return [list "" "" "" $count]
    }
    set value [expr {$amount / $base}]
    set squares 0.0
    set weighted 0.0
    foreach pair $pairs {
        lassign $pair part size
        set residual [expr {$part - $value * $size}]
        set squares [expr {$squares + $residual * $residual}]
        if {$size > 0} {
            set weighted [expr {$weighted + $residual * $residual / $size}]
        }
    }
    set error [expr {sqrt($count / ($count - 1.0) * $squares) / $base}]
    set spread [expr {sqrt($weighted / $base)}]
    return [list $value $error $spread $count]
}

# Measure every term on the nets of the fit
puts "rc_fit: measuring each layer on [llength $rows] nets"
set c_measured {}
set r_measured {}
for {set i 0} {$i < 9} {incr i} {
    set c_pairs {}
    set r_pairs {}
    foreach entry $rows {
        lassign $entry name row length total resistance ground coupling c_part r_part
        lappend c_pairs [list [lindex $c_part $i] [lindex $row $i]]
        lappend r_pairs [list [lindex $r_part $i] [lindex $row $i]]
    }
    if {$i < 5} {
        lappend c_measured [measure $c_pairs]
    } else {
        lappend c_measured [list "" "" "" 0]
    }
    lappend r_measured [measure $r_pairs]
}

# Count the wire and nets behind each term
# A net is dominated by a layer when the layer carries half its length or
# more.
set totals [lrepeat 9 0.0]
set carriers [lrepeat 9 0]
set dominated [lrepeat 5 0]
set dominated_length [lrepeat 5 0.0]
set all_length 0.0
foreach entry $rows {
    lassign $entry name row length
    set all_length [expr {$all_length + $length}]
    for {set i 0} {$i < 9} {incr i} {
        set amount [lindex $row $i]
        if {$amount == 0} {
            continue
        }
        lset totals $i [expr {[lindex $totals $i] + $amount}]
        lset carriers $i [expr {[lindex $carriers $i] + 1}]
        if {$i < 5 && $amount >= 0.5 * $length} {
            lset dominated $i [expr {[lindex $dominated $i] + 1}]
            lset dominated_length $i [expr {[lindex $dominated_length $i] + $length}]
        }
    }
}

# Judge a measured value against the value in use and the fit
# A value is determined when its 95% interval (1.96 standard errors) lies
# within CORR_SPREAD of it, and it passes when the value in use is within
# CORR_LIMIT of it. An undetermined value is neither a pass nor a fail. The
# fit must agree with it within CORR_LIMIT too, or the term fails. Where the
# fit itself is not determined, a larger difference is reported as a
# warning instead, because the fit then cannot tell a misplaced capacitance
# from its own error. The result is the deviation, the interval, the spread,
# the fit's difference and interval, each in percent of the measured value,
# then the verdict and how the fit compares (agrees, apart or undetermined
# and apart).
proc judge {measured fitted fit_error used} {
    global limit spread_limit
    lassign $measured value error spread
    if {$value eq "" || $value <= 0} {
        return [list - - - - - "NOT DETERMINED" agrees]
    }
    set interval [expr {196.0 * $error / $value}]
    set scatter [expr {100.0 * $spread / $value}]
    set deviation [expr {100.0 * ($used - $value) / $value}]
    set difference -
    set fit_interval -
    set fit agrees
    if {$fitted eq "" || $fitted <= 0} {
        set fit apart
    } else {
        set difference [expr {100.0 * ($fitted - $value) / $value}]
        set fit_interval [expr {196.0 * $fit_error / $fitted}]
        if {abs($difference) > $limit} {
            set fit [expr {$fit_interval > $spread_limit ? "undetermined and apart" : "apart"}]
        }
    }
    if {$interval > $spread_limit} {
        set verdict "NOT DETERMINED"
    } elseif {abs($deviation) > $limit || $fit eq "apart"} {
        set verdict FAIL
    } else {
        set verdict PASS
    }
    return [list $deviation $interval $scatter $difference $fit_interval $verdict $fit]
}

# Format a figure, or a dash where there is none
proc show {value pattern} {
    if {$value eq "" || $value eq "-"} {
        return -
    }
    return [format $pattern $value]
}

# Print the table
# Each line ends in the term's result, the worse of its C and R.
set pattern "rc_fit: %-7s %9s %6s %6s | %8s %5s %5s %8s %5s %6s %8s %6s | %8s %5s %5s %8s %5s %6s %8s %6s | %s"
puts [format $pattern layer "wire(um)" share nets "C meas" 95% sd "C fit" 95% diff "C used" dev \
    "R meas" 95% sd "R fit" 95% diff "R used" dev result]
puts "rc_fit:         C in fF/um, R in ohm/um (ohm per via). Figures in % of the measured value: its 95% interval,"
puts "rc_fit:         the spread (sd) of a net's own value, the fitted value's difference and interval, the deviation of the value in use"
set failed {}
set disagreed {}
set warned {}
set undetermined {}
set verdicts {}
for {set i 0} {$i < 9} {incr i} {
    set term [lindex $terms $i]
    lassign [dict get $used $term] r_used c_used
    set r_value [lindex $r_measured $i 0]
    lassign [judge [lindex $r_measured $i] [lindex $r_fit $i] [lindex $r_error $i] $r_used] \
        r_deviation r_interval r_scatter r_difference r_fit_interval r_verdict r_fit_state
    set checks {}
    if {$i < 5} {
        set c_value [lindex $c_measured $i 0]
        lassign [judge [lindex $c_measured $i] [lindex $c_fit $i] [lindex $c_error $i] $c_used] \
            c_deviation c_interval c_scatter c_difference c_fit_interval c_verdict c_fit_state
        lappend checks C $c_deviation $c_fit_state
        set verdict [expr {"FAIL" in [list $c_verdict $r_verdict] ? "FAIL" : ("NOT DETERMINED" in [list $c_verdict $r_verdict] ? "NOT DETERMINED" : "PASS")}]
        set line [format $pattern $term [format %.0f [lindex $totals $i]] \
            [format %.1f%% [expr {100.0 * [lindex $totals $i] / $all_length}]] [lindex $c_measured $i 3] \
            [show $c_value %.4f] [show $c_interval %.1f] [show $c_scatter %.0f] \
            [show [lindex $c_fit $i] %.4f] [show $c_fit_interval %.1f] [show $c_difference %+.1f] \
            [format %.4f $c_used] [show $c_deviation %+.1f] \
            [show $r_value %.4f] [show $r_interval %.1f] [show $r_scatter %.0f] \
            [show [lindex $r_fit $i] %.4f] [show $r_fit_interval %.1f] [show $r_difference %+.1f] \
            [format %.4f $r_used] [show $r_deviation %+.1f] $verdict]
    } else {
        set verdict $r_verdict
        set line [format $pattern $term [format %.0f [lindex $totals $i]] vias [lindex $r_measured $i 3] \
            - - - - - - - - \
            [show $r_value %.3f] [show $r_interval %.1f] [show $r_scatter %.0f] \
            [show [lindex $r_fit $i] %.3f] [show $r_fit_interval %.1f] [show $r_difference %+.1f] \
            [format %.3f $r_used] [show $r_deviation %+.1f] $verdict]
    }
    lappend checks R $r_deviation $r_fit_state
    dict set verdicts $term $verdict
    foreach {quantity deviation fit_state} $checks {
        if {$deviation ne "-" && abs($deviation) > $limit} {
            lappend failed "$term $quantity"
        }
        if {$fit_state eq "apart"} {
            lappend disagreed "$term $quantity"
        } elseif {$fit_state ne "agrees"} {
            lappend warned $term $quantity
        }
    }
    if {$verdict eq "NOT DETERMINED"} {
        lappend undetermined $term
    }
    puts $line
}
puts [format "rc_fit: the measured values are judged; a value counts as determined when its 95%% interval is within %.1f%%," $spread_limit]
puts [format "rc_fit: and a term passes when the value in use and the fitted value are both within %.1f%% of it" $limit]

# Split a fitted value that the fit does not determine by where it lies
# The fits of each layer's own extracted part add up to the fit of the net
# totals, so the split shows how much of the fitted value comes from the
# other layers of the nets that carry the term.
foreach {term quantity} $warned {
    set i [dict get $position $term]
    set size [expr {$quantity eq "C" ? 5 : 9}]
    set sources {}
    for {set j 0} {$j < $size} {incr j} {
        set part_rows {}
        foreach entry $rows {
            lassign $entry name row length total resistance ground coupling c_part r_part
            if {$quantity eq "C"} {
                lappend part_rows [list [lrange $row 0 4] [lindex $c_part $j] $length]
            } else {
                lappend part_rows [list $row [lindex $r_part $j] $length]
            }
        }
        lappend sources "[lindex $terms $j] [show [lindex [fit $part_rows $size] 0 $i] %.4f]"
    }
    if {$quantity eq "C"} {
        set pair [list [lindex $c_fit $i] [lindex $c_measured $i 0]]
    } else {
        set pair [list [lindex $r_fit $i] [lindex $r_measured $i 0]]
    }
    puts [format "rc_fit: WARNING %s %s fitted %.4f and measured %.4f are more than %.1f%% apart, and the fit does not determine it" \
        $term $quantity {*}$pair $limit]
    puts "rc_fit: $term $quantity fitted value split by the layer whose extracted part it comes from: [join $sources {, }]"
}

# Show the nets behind each layer
for {set i 0} {$i < 5} {incr i} {
    puts [format "rc_fit: %-7s rests on %d nets with %.0f um of it; %d nets (%.0f um of wire) are dominated by it" \
        [lindex $layers $i] [lindex $carriers $i] [lindex $totals $i] [lindex $dominated $i] [lindex $dominated_length $i]]
}

# Check both sets of values against the nets, by length
# The fitted values must give back the extracted totals, and the measured
# values do so as well unless the extraction puts capacitance where no layer
# length carries it. A length band far from 1 means that one value per layer
# does not describe those nets.
set bands {0 20 100 300 1000}
set band_extracted [lrepeat 5 0.0]
set band_measured [lrepeat 5 0.0]
set band_fitted [lrepeat 5 0.0]
set band_used [lrepeat 5 0.0]
set band_nets [lrepeat 5 0]
set r_sum 0.0
set r_model 0.0
set r_direct 0.0
foreach entry $rows {
    lassign $entry name row length total resistance
    set band 0
    while {$band < 4 && $length >= [lindex $bands [expr {$band + 1}]]} {
        incr band
    }
    set measured 0.0
    set fitted 0.0
    set in_use 0.0
    for {set i 0} {$i < 5} {incr i} {
        set amount [lindex $row $i]
        if {$amount != 0} {
            set measured [expr {$measured + $amount * [lindex $c_measured $i 0]}]
            set fitted [expr {$fitted + $amount * [lindex $c_fit $i]}]
            set in_use [expr {$in_use + $amount * [lindex [dict get $used [lindex $layers $i]] 1]}]
        }
    }
    for {set i 0} {$i < 9} {incr i} {
        set amount [lindex $row $i]
        if {$amount != 0} {
            set r_model [expr {$r_model + $amount * [lindex $r_fit $i]}]
            set r_direct [expr {$r_direct + $amount * [lindex $r_measured $i 0]}]
        }
    }
    set r_sum [expr {$r_sum + $resistance}]
    lset band_extracted $band [expr {[lindex $band_extracted $band] + $total}]
    lset band_measured $band [expr {[lindex $band_measured $band] + $measured}]
    lset band_fitted $band [expr {[lindex $band_fitted $band] + $fitted}]
    lset band_used $band [expr {[lindex $band_used $band] + $in_use}]
    lset band_nets $band [expr {[lindex $band_nets $band] + 1}]
}
puts [format "rc_fit: %-16s %7s %12s %17s %16s %16s" "net length (um)" nets "extracted pF" "extracted/measured" \
    "extracted/fitted" "extracted/in use"]
for {set band 0} {$band < 5} {incr band} {
    set low [lindex $bands $band]
    set label [expr {$band < 4 ? "$low to [lindex $bands [expr {$band + 1}]]" : "$low and more"}]
    puts [format "rc_fit: %-16s %7d %12.1f %17.3f %16.3f %16.3f" $label [lindex $band_nets $band] \
        [expr {[lindex $band_extracted $band] / 1e3}] \
        [expr {[lindex $band_extracted $band] / [lindex $band_measured $band]}] \
        [expr {[lindex $band_extracted $band] / [lindex $band_fitted $band]}] \
        [expr {[lindex $band_extracted $band] / [lindex $band_used $band]}]]
}
set c_sum [tcl::mathop::+ {*}$band_extracted]
set c_direct [tcl::mathop::+ {*}$band_measured]
set c_model [tcl::mathop::+ {*}$band_fitted]
set c_in_use [tcl::mathop::+ {*}$band_used]
puts [format "rc_fit: all nets of the fit, extracted C %.1f pF, measured values %.1f pF (%+.2f%%), fitted %.1f pF (%+.2f%%),\
values in use %.1f pF (%+.2f%%)" [expr {$c_sum / 1e3}] \
    [expr {$c_direct / 1e3}] [expr {100.0 * ($c_direct - $c_sum) / $c_sum}] \
    [expr {$c_model / 1e3}] [expr {100.0 * ($c_model - $c_sum) / $c_sum}] \
    [expr {$c_in_use / 1e3}] [expr {100.0 * ($c_in_use - $c_sum) / $c_sum}]]
puts [format "rc_fit: all nets of the fit, extracted R %.1f kOhm, measured values %.1f kOhm (%+.2f%%), fitted %.1f kOhm (%+.2f%%)" \
    [expr {$r_sum / 1e3}] [expr {$r_direct / 1e3}] [expr {100.0 * ($r_direct - $r_sum) / $r_sum}] \
    [expr {$r_model / 1e3}] [expr {100.0 * ($r_model - $r_sum) / $r_sum}]]

# Print the measured values for the technology set-up
# An undetermined value is printed as a comment, to keep it out of a set-up
# by accident.
puts "rc_fit: measured values in set_layer_rc form (kOhm/um, pF/um):"
for {set i 0} {$i < 5} {incr i} {
    set layer [lindex $layers $i]
    set r_value [lindex $r_measured $i 0]
    set c_value [lindex $c_measured $i 0]
    if {$r_value eq "" || $c_value eq ""} {
        continue
    }
    set prefix [expr {[dict get $verdicts $layer] eq "NOT DETERMINED" ? "# not determined: " : ""}]
    puts [format "%sset_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $prefix $layer \
        [expr {$r_value / 1e3}] [expr {$c_value / 1e3}]]
}
for {set i 5} {$i < 9} {incr i} {
    set cut [lindex $terms $i]
    set r_value [lindex $r_measured $i 0]
    if {$r_value eq ""} {
        continue
    }
    set prefix [expr {[dict get $verdicts $cut] eq "NOT DETERMINED" ? "# not determined: " : ""}]
    puts [format "%sset_layer_rc -via %s -resistance %.4E" $prefix $cut [expr {$r_value / 1e3}]]
}

# Keep the per-net table for the record
set table [open $output/rc_fit_nets.csv w]
set c_columns {}
set r_columns {}
foreach term $terms {
    if {[string match Metal* $term]} {
        lappend c_columns c_${term}_ff
    }
    lappend r_columns r_${term}_ohm
}
puts $table "net,[join $terms ,],extracted_c_ff,ground_c_ff,coupling_c_ff,extracted_r_ohm,[join $c_columns ,],[join $r_columns ,]"
foreach entry $rows {
    lassign $entry name row length total resistance ground coupling c_part r_part
    puts $table "$name,[join $row ,],$total,$ground,$coupling,$resistance,[join [lrange $c_part 0 4] ,],[join $r_part ,]"
}
close $table
puts "rc_fit: per-net lengths, totals and layer parts in $output/rc_fit_nets.csv"

# Give the verdict
set reasons {}
if {[llength $failed]} {
    lappend reasons "[join $failed {, }] more than $limit% from extraction"
}
if {[llength $disagreed]} {
    lappend reasons "[join $disagreed {, }] measured and fitted more than $limit% apart"
}
if {[llength $undetermined]} {
    lappend reasons "[join $undetermined {, }] not determined by this block's wire"
}
set warning ""
if {[llength $warned]} {
    set names {}
    foreach {term quantity} $warned {
        lappend names "$term $quantity"
    }
    set warning ", with a warning: fit and measurement apart on [join $names {, }], where the fit does not determine the value"
}
if {[llength $reasons]} {
    fail "[join $reasons "; "]$warning"
}
puts "rc_fit: PASS every layer and via within $limit%$warning"
