# The timing model's constraints keep no port driver
#
# Reads a database with the slow libraries and reads the functional
# constraints (or VIEW_SDC) as flow/views.tcl does before it writes the
# timing model. view_read_constraints fails if an input still has a
# driving cell.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "view_drivers: FAIL $message"
    exit 1
}

set results [setting RESULTS_DIR build/flow/results/ihp-sg13g2/dalby_spc/base]
set design [setting CORR_DESIGN $results/6_final.odb]
set sdc [setting VIEW_SDC constraints/func.sdc]
if {![file readable $design]} {
    fail "cannot read $design"
}
if {![info exists ::env(SLOW_LIB_FILES)]} {
    fail "SLOW_LIB_FILES is not set; run in the flow's environment"
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $design

source flow/view_constraints.tcl
set ::clock_tree_built 1
if {[catch {view_read_constraints $sdc} message]} {
    puts $message
    exit 1
}
