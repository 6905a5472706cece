# Constraints for the timing model
#
# write_timing_model counts an input's driving cell into every arc of that
# input, the clock ports' tree paths included, and set_drive does not take
# a driving cell off again. The SoC times its own drivers, so the model is
# written from the mode's constraints with set_driving_cell left out.
# view_read_constraints reads them so, and then fails if any input still
# has a driving cell, as write_sdc shows it.

proc view_read_constraints {sdc} {
    # Read the constraints with set_driving_cell made a no-op
    rename ::set_driving_cell ::view_set_driving_cell
    proc ::set_driving_cell {args} {}
    set failed [catch {read_sdc $sdc} message options]
    rename ::set_driving_cell {}
    rename ::view_set_driving_cell ::set_driving_cell
    if {$failed} {
        return -options $options $message
    }

    # Check that no input keeps a driving cell
    set probe [file tempfile probe_path view_constraints.sdc]
    close $probe
    write_sdc -no_timestamp $probe_path
    set probe [open $probe_path]
    set text [read $probe]
    close $probe
    file delete $probe_path
    if {![regexp {create_clock} $text]} {
        error "view_drivers: FAIL the constraints written back from $sdc hold no clock, so the driver check has nothing to read"
    }
    set drivers [regexp -all -inline -line {^set_driving_cell.*$} $text]
    if {[llength $drivers] > 0} {
        error "view_drivers: FAIL [llength $drivers] set_driving_cell commands still act after reading $sdc, the first: [lindex $drivers 0]"
    }
    puts "view_drivers: PASS no input has a driving cell after reading $sdc"
}
