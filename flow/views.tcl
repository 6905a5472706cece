# Hand-off views

# One session serves one corner
# With several corners loaded, the fast timing model takes the slow
# corner's clock-to-output delays and hides hold misses at the SoC.
set corner $::env(VIEW_CORNER)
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
read_spef $results/6_final.spef

# Read the functional constraints on the built tree
# The port drivers are taken off, because the timing model would otherwise
# count the SoC's driving cell into every arc.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

write_timing_model -library_name dalby_spc_$corner $output/dalby_spc_$corner.lib
puts "views: $output/dalby_spc_$corner.lib"

# Write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/dalby_spc.lef
    write_verilog $output/dalby_spc.v
    write_sdc -no_timestamp $output/dalby_spc_func.sdc
    file copy -force $results/6_final.spef $output/dalby_spc.spef
    file copy -force $results/6_final.gds $output/dalby_spc.gds
    puts "views: LEF, netlist, SDC, SPEF and GDS in $output"
}
