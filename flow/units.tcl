# Cell count per unit

yosys -import

# Map as the flow's synthesis does, but keep the hierarchy. The flow removes
# ABC's buffers at the floorplan, so the logic count leaves them out.

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set libraries [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty_args {}
foreach library $libraries {
    lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1 sg13g2_buf_16 sg13g2_inv_16} {
    lappend dont_use_args -dont_use $cell
}

# Read the cells and the RTL
foreach library $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}
set blackboxes {}
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    lappend blackboxes --blackboxed-module $cell
}
read_slang -D SYNTHESIS --keep-hierarchy --top dalby_spc {*}$blackboxes \
    {*}[lsort [glob $build/inputs/rtl/*.sv]]
setattr -unset init
hierarchy -check -top dalby_spc

# Map as the flow does, without flattening
synth -top dalby_spc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top dalby_spc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
dfflibmap -liberty [lindex $libraries 0] {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args -D 8620
opt_clean -purge
tee -o $build/units/stat.txt stat {*}$liberty_args -top dalby_spc

# Count each module and its instances
proc count {selection} {
    set text [tee -q -s result.string select -count {*}$selection]
    regexp {(\d+) objects} $text -> number
    return $number
}

# Sum the uniquified copies of each module
set units {}
foreach module [tee -q -s result.string select -list-mod * =A:liberty_cell %d] {
    set unit [lindex [split $module $] 0]
    set cells [count [list $module/t:sg13g2_*]]
    set buffers [count [list $module/t:sg13g2_buf_*]]
    dict incr units $unit.instances
    dict incr units $unit.cells $cells
    dict incr units $unit.buffers $buffers
}

set report [open $build/units/units.txt w]
set header [format "%-14s %9s %8s %8s %8s" unit instances cells buffers logic]
puts $report $header
puts "units: $header"
set total 0
foreach key [lsort [dict keys $units *.instances]] {
    set unit [file rootname $key]
    set cells [dict get $units $unit.cells]
    set buffers [dict get $units $unit.buffers]
    set logic [expr {$cells - $buffers}]
    set line [format "%-14s %9d %8d %8d %8d" $unit [dict get $units $key] $cells $buffers $logic]
    puts $report $line
    puts "units: $line"
    incr total $logic
}
set line "units: logic cells without buffers, all instances: $total"
puts $report $line
puts $line
close $report
