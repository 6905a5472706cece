# Wide clock leaves

# Split each register leaf wider than 300 um under buffers of its own
# A register-file word is gated as one, but its bits sit beside their bit
# slices across the datapath, so the tree builder's leaves under a word's
# gate span up to 900 um with seven registers. Their clock pins reached
# 235 ps of slew at typical (run route-2), over the specification's 150 ps.
# Every group of a split leaf gets a buffer, so its registers stay level
# with each other. The tree builder's dummy loads (clkload*) stay on the
# leaf's own net: in run route-6 a leaf of 616 um with one of them was left
# whole, and its clock pins reached 165 ps at typical.
set leaf_span [ord::microns_to_dbu 300.0]
set group_span [ord::microns_to_dbu 200.0]
set leaf_buffer sg13g2_buf_4

proc leaf_span {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[lindex $sink 0] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $width $height]
}

# Halve a group across its longer side until each fits
proc leaf_groups {sinks limit} {
    lassign [leaf_span $sinks] width height
    if {[llength $sinks] < 2 || $width + $height <= $limit} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [leaf_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set split_leaves 0
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match clkload* [$inst getName]]} {
            continue
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend sinks [list $inst $x $y]
        } else {
            set registers_only 0
        }
    }
    if {$driver eq "" || !$registers_only || [llength $sinks] < 2
            || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [leaf_span $sinks] width height
    if {$width + $height <= $leaf_span} {
        continue
    }

    # Give each group its buffer at the group's centre
    set net_name [$net getName]
    set part 0
    foreach group [leaf_groups $sinks $group_span] {
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach sink $group {
            lassign $sink inst x y
            lappend pins [get_pins "[$inst getName]/CLK"]
            incr x_sum $x
            incr y_sum $y
        }
        set x [ord::dbu_to_microns [expr {$x_sum / [llength $group]}]]
        set y [ord::dbu_to_microns [expr {$y_sum / [llength $group]}]]
        insert_buffer -buffer_cell $leaf_buffer -net [get_nets $net_name] -load_pins $pins \
            -location [list $x $y] -buffer_name "clkleaf_${split_leaves}_$part" -net_name "clkleaf_net_${split_leaves}_$part"
        incr part
        incr leaf_buffers
    }
    incr split_leaves
}
puts "clock_leaves: $split_leaves leaves split under $leaf_buffers buffers"

# Give a register far down a trunk net a buffer of its own
# The tree builder hangs a few registers on nets that drive leaf buffers.
# In run route-9 one of them sat 390 um from its driver, at the end of a
# net with six leaf buffers, and its clock pin reached 301 ps at typical.
# A register more than 200 um from its trunk driver gets a leaf buffer
# beside it, at the depth of its neighbours on the leaf nets.
set far_span [ord::microns_to_dbu 200.0]
set far_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match clkload* [$inst getName]]} {
            continue
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend registers $inst
        } else {
            incr buffers
        }
    }
    if {$driver eq "" || !$buffers || ![llength $registers]
            || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach inst $registers {
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_span} {
            continue
        }
        insert_buffer -buffer_cell $leaf_buffer -net [get_nets [$net getName]] \
            -load_pins [get_pins "[$inst getName]/CLK"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name "clkfar_$far_registers" -net_name "clkfar_net_$far_registers"
        incr far_registers
    }
}
puts "clock_leaves: $far_registers registers far down a trunk net get their own buffer"
