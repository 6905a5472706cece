# Hand-off views

# One session serves one corner
# With several corners loaded, the fast timing model takes the slow
# corner's clock-to-output delays and hides hold misses at the SoC.
# With VIEW_MODE set, the session writes that mode's SDC and nothing else,
# since the timing model needs the constraints without their port drivers.
set corner $::env(VIEW_CORNER)
set mode {}
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set output $::env(VIEW_DIR)
file mkdir $output
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)/lib

# Read the corner's libraries and the routed block
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_db $results/6_final.odb

# Write the mode's constraints
# The file keeps the specification's drivers and loads. The slow corner's
# parasitics, written by that corner's session, come first, because the
# constraints take their port reference register from the mean clock
# arrival, as sign-off does.
if {$mode ne {}} {
    if {$corner ne "slow" || ![file readable $output/dalby_spc_slow.spef]} {
        error "views: the $mode SDC is written at the slow corner after its SPEF, and $output/dalby_spc_slow.spef is not there"
    }
    read_spef $output/dalby_spc_slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $output/dalby_spc_$mode.sdc
    puts "views: $output/dalby_spc_$mode.sdc"
    exit
}

# Write the corner's parasitics
# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times it. The factor goes into the SPEF's
# unit line, as in sign-off's own files, so the SoC times the same wires.
set factor [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $output/dalby_spc_$corner.spef
set source [open $results/6_final.spef]
set target [open $spef w]
while {[gets $source line] >= 0} {
    set scaled [regsub {^\*C_UNIT 1 PF$} $line "*C_UNIT $factor PF" line]
    puts $target $line
    if {$scaled} {
        break
    }
}
if {[eof $source]} {
    error "views: 6_final.spef has no '*C_UNIT 1 PF' line to scale"
}
fcopy $source $target
close $source
close $target
read_spef $spef
puts "views: $spef, capacitance times $factor"

# Write the timing model
# The functional constraints are read on the built tree without their port
# drivers (flow/view_constraints.tcl), because the model would otherwise
# count the SoC's driving cell into every arc.
source flow/view_constraints.tcl
set ::clock_tree_built 1
view_read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name dalby_spc_$corner $output/dalby_spc_$corner.lib
puts "views: $output/dalby_spc_$corner.lib"

# Write the corner-free views once
# Fill cells leave the netlists, as in sign-off's export. Antenna diodes
# stay, because LVS needs them and the kit models them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/dalby_spc.lef
    set fill_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill_masters $output/dalby_spc.v
    write_verilog -include_pwr_gnd -remove_cells $fill_masters $output/dalby_spc.pg.v
    file copy -force $results/6_final.gds $output/dalby_spc.gds
    puts "views: LEF, netlists and GDS in $output"
}
