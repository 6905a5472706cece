#!/usr/bin/env tclsh
# Technology set-up for IHP SG13G2

# The run-time platform links the installed views and writes only the files
# that this block tightens.
if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/platform.tcl OUTPUT_DIR"
    exit 2
}
set output [file normalize [lindex $argv 0]]

foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
        puts stderr "platform: $variable is not set"
        exit 1
    }
}
set stock [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

# Write a file only when its text changes, so that make sees content changes
proc write_if_changed {path text} {
    if {[file exists $path]} {
        set channel [open $path r]
        set old [read $channel]
        close $channel
        if {$old eq $text} {
            return
        }
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "platform: wrote $path"
}

proc link_to {target name} {
    if {![file exists $target]} {
        puts stderr "platform: missing $target"
        exit 1
    }
    if {![catch {file type $name}]} {
        if {[file type $name] eq "link" && [file readlink $name] eq $target} {
            return
        }
        file delete -force $name
    }
    file link -symbolic $name $target
}

# Link the stock platform, except the files written below
set written {config.mk setRC.tcl make_tracks.tcl fastroute.tcl}
file mkdir $output
foreach entry [glob -directory $stock -tails *] {
    if {$entry in $written || $entry in {lef lib gds}} {
        continue
    }
    link_to [file join $stock $entry] [file join $output $entry]
}

# Link the view folders file by file, so the kit's SRAM can join them
foreach folder {lef lib gds} {
    file mkdir [file join $output $folder]
    foreach path [glob -directory [file join $stock $folder] *] {
        link_to $path [file join $output $folder [file tail $path]]
    }
}

# Take the 512x32 SRAM from the kit, which the stock platform lacks
set sram_views [list \
    lef/$sram.lef lef/$sram.lef \
    gds/$sram.gds gds/$sram.gds \
    lib/${sram}_slow_1p08V_125C.lib lib/${sram}_slow_1p08V_125C.lib \
    lib/${sram}_typ_1p20V_25C.lib lib/${sram}_typ_1p20V_25C.lib \
    lib/${sram}_fast_1p32V_m55C.lib lib/${sram}_fast_1p32V_m55C.lib]
foreach {source name} $sram_views {
    link_to [file join $kit sg13g2_sram $source] [file join $output $name]
}

# Cell exclusion list, added to the stock one
# Each entry keeps synthesis and the resizer off cells that the block must not
# gain by mapping or repair.
set dont_use {
    sg13g2_ebufn_* {tri-state drivers: the block has no shared bus, and a
        driver left enabled by scan would fight another}
    sg13g2_einvn_* {tri-state inverters, for the same reason}
    sg13g2_dlh* {latches: the block is edge-triggered throughout, and a latch
        would escape the flip-flop scan chains}
    sg13g2_dll* {latches, for the same reason; the chains never mix clock
        domains, so no lockup latch is needed}
    sg13g2_sdfbbp_1 {scan flip-flop with set and reset: the RTL never asks for
        a set, and a mapped set would hide a reset mistake}
    sg13g2_buf_16 {input capacitance beyond what a fanout of 8 needs; the
        resizer uses it to mend long nets that should be split instead}
    sg13g2_inv_16 {as sg13g2_buf_16}
}

# Layer RC before routing
# The kit's values overstate wire resistance by 45% to 12 times, give Metal1
# no capacitance and Metal5 less than half of it, and put 2 ohm on a via
# that extracts at 20. Each layer and via below is fitted to the OpenRCX
# extraction of this block's routed signal nets, as {resistance capacitance}
# in kOhm/um and pF/um, and replaces the kit's line. The fit is weighted so
# that every micrometre of wire counts once, and leaves out nets on SRAM and
# block pins (run route-5, 73,053 nets; see the correlation record). From
# route-3 to route-5, whose placement was timing-driven, the fitted C moved
# -2.1% on Metal2, -0.7% on Metal3, -5.4% on Metal4 and -9.3% on Metal5,
# because coupling follows how densely each layer is used. Metal1 carries
# about 1% of the wire, in short pin-access pieces, which the fit of net
# totals cannot separate from the other layers. Its capacitance is the value
# measured on route-10's extracted network instead (+-0.8%), which the
# fit had read 10.9% higher. The plain wire RC that placement uses is the
# mean of Metal2 and Metal3, where most signal wire runs.
set fitted {
    Metal1 {6.88194E-04 1.22583E-04}
    Metal2 {4.43613E-04 1.56472E-04}
    Metal3 {4.42666E-04 1.87965E-04}
    Metal4 {4.33648E-04 1.58015E-04}
    Metal5 {4.39925E-04 1.76356E-04}
}
set fitted_vias {
    Via1 2.0074E-02
    Via2 2.0028E-02
    Via3 2.0109E-02
    Via4 2.0112E-02
}
set fitted_wire {4.43140E-04 1.72219E-04}

set channel [open [file join $stock setRC.tcl] r]
set stock_rc [read $channel]
close $channel
set rc_lines {}
foreach line [split $stock_rc \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s} $line -> layer] && [dict exists $fitted $layer]} {
        lassign [dict get $fitted $layer] resistance capacitance
        lappend rc_lines "set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance"
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s} $line -> via] && [dict exists $fitted_vias $via]} {
        lappend rc_lines "set_layer_rc -via $via -resistance [dict get $fitted_vias $via]"
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s} $line -> kind] && [llength $fitted_wire]} {
        lassign $fitted_wire resistance capacitance
        lappend rc_lines "set_wire_rc $kind -resistance $resistance -capacitance $capacitance"
    } elseif {[regexp {^\s*set_(layer|wire)_rc} $line]} {
        lappend rc_lines [string trim $line]
    }
}
if {![llength $rc_lines]} {
    puts stderr "platform: no set_layer_rc in [file join $stock setRC.tcl]"
    exit 1
}
set rc_description [expr {[dict size $fitted] ? "Metal1 to Metal5, Via1 to Via4 and the plain wire RC fitted to this block's extraction (run route-5), Metal1 C measured on it (run route-10); kit values for the top vias" : "kit values for every layer, until this block's first extraction"}]

# Setup margin per pre-route stage, in ns
# Each is the setup slack that repair must leave at that stage so that the
# next stage's estimate still closes. Run route-5, with RC fitted to
# route-2, measured worst slack of +0.217 ns after placement, -0.009 ns
# after repair at global route and +0.134 ns on the extracted routed block
# before its repair. Run route-14 measured +0.597 ns after the tree and
# its repair, and +0.137 ns on the routed block with 1.12 times the
# extracted capacitance, the slow corner as sign-off times it.
set margins {
    PLACE 0.35 {placement does not repair setup, so this margin binds
        nothing; route-5 read +0.217 ns after timing-driven placement}
    CTS 0.6 {route-14 lost 0.460 ns from the tree to the routed block on
        sign-off's basis; 0.6 covers that with 0.14 ns to spare}
    GRT 0.0 {route-5 gained 0.143 ns from global route to the extracted
        routed block, so the routed block needs no margin from this stage}
}

# Write the tightened platform files
set config "# Generated by flow/platform.tcl from the installed platform and kit; do not edit\n\n"
append config "include $stock/config.mk\n\n"
append config "export DONT_USE_CELLS += [join [dict keys $dont_use]]\n\n"
append config "export ADDITIONAL_LEFS += \$(PLATFORM_DIR)/lef/$sram.lef\n"
append config "export ADDITIONAL_GDS += \$(PLATFORM_DIR)/gds/$sram.gds\n"
append config "export ADDITIONAL_SLOW_LIBS += \$(PLATFORM_DIR)/lib/${sram}_slow_1p08V_125C.lib\n"
append config "export ADDITIONAL_TYP_LIBS += \$(PLATFORM_DIR)/lib/${sram}_typ_1p20V_25C.lib\n"
append config "export ADDITIONAL_FAST_LIBS += \$(PLATFORM_DIR)/lib/${sram}_fast_1p32V_m55C.lib\n\n"
foreach {stage value reason} $margins {
    append config "export ${stage}_SETUP_MARGIN = $value\n"
}
write_if_changed [file join $output config.mk] $config

set text "# Generated by flow/platform.tcl; do not edit\n"
append text "# Layer RC: $rc_description\n"
append text "[join $rc_lines \n]\n"
write_if_changed [file join $output setRC.tcl] $text

# Put tracks on the cells' pin grid
# The stock tracks swap the pitches of the horizontal and vertical layers, so
# half the cell pins sit off track. Routing took a third of the time with
# tracks at the technology LEF's pitches.
set text "# Generated by flow/platform.tcl; do not edit\n"
foreach {layer x_pitch y_pitch} {
    Metal1 0.48 0.42
    Metal2 0.48 0.42
    Metal3 0.48 0.42
    Metal4 0.48 0.42
    Metal5 0.48 0.42
    TopMetal1 2.28 2.28
    TopMetal2 4.0 4.0
} {
    set offset [expr {$layer eq "TopMetal1" ? 1.46 : ($layer eq "TopMetal2" ? 2.0 : 0.0)}]
    append text "make_tracks $layer -x_offset $offset -x_pitch $x_pitch -y_offset $offset -y_pitch $y_pitch\n"
}
write_if_changed [file join $output make_tracks.tcl] $text

# Global-route capacity per layer
# Metal2 carries most cell pins, so it is derated hardest; Metal1 holds the
# rails and only short hops. On the clock-tree database of run route-1, with
# the fitted RC and before repair, derating Metal2 and Metal3 by 0.65 and 0.5
# took 18 extra rounds to clear overflow and gave 7.97 m of wire and
# -8.83 ns of setup slack (TNS -836 ns). At 0.45 and 0.35 the same database
# took 13 rounds, with 7.39 m of wire and -1.55 ns (TNS -57 ns), and no
# overflow in either.
set text "# Generated by flow/platform.tcl; do not edit\n"
append text "set_routing_layers -signal \$::env(MIN_ROUTING_LAYER)-\$::env(MAX_ROUTING_LAYER)\n"
foreach {layer adjustment} {Metal1 0.8 Metal2 0.45 Metal3 0.35 Metal4 0.15 Metal5 0.15} {
    append text "set_global_routing_layer_adjustment $layer $adjustment\n"
}
write_if_changed [file join $output fastroute.tcl] $text

# Record what the set-up decided
set text "Run-time platform from $stock and $kit\n\nDONT_USE additions:\n"
foreach {cell reason} $dont_use {
    append text "  $cell: [regsub -all {\s+} $reason { }]\n"
}
append text "\nSetup margins (ns):\n"
foreach {stage value reason} $margins {
    append text "  $stage $value: [regsub -all {\s+} $reason { }]\n"
}
append text "\nLayer RC: $rc_description\n"
write_if_changed [file join $output setup.txt] $text
puts "platform: $output ready"
