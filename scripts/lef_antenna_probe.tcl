# Probe of the hand-off LEF's antenna data
#
# Reads the technology LEF, the block's LEF (PROBE_LEF) and a probe top
# (tests/cases/lef_antenna_probe.def) that joins a 3,500 um Metal2 wire to
# clk_host and a 10 um one to clk_core, and runs check_antennas as an SoC
# would. With the pins' gate areas in the LEF the long wire breaks the
# ratio and the short one does not; without them check_antennas sees no
# gate and flags nothing.

proc fail {message} {
    puts "lef_probe: FAIL $message"
    exit 1
}

if {![info exists ::env(PROBE_LEF)] || ![file readable $::env(PROBE_LEF)]} {
    fail "PROBE_LEF names no readable LEF"
}
if {![info exists ::env(PLATFORM_DIR)]} {
    fail "PLATFORM_DIR is not set; run in the flow's environment"
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PROBE_LEF)
read_def tests/cases/lef_antenna_probe.def

# Each wire must start on its pin, or the probe proves nothing
set def_file [open tests/cases/lef_antenna_probe.def]
set def_text [read $def_file]
close $def_file
set block [ord::get_db_block]
set inst [$block findInst u_blk]
foreach {net_name pin_name} {n_long clk_host n_short clk_core} {
    if {![regexp "\n- $net_name \\(\[^\n\]*\n *\\+ ROUTED \\S+ \\( (\\d+) (\\d+) \\)" $def_text -> x y]} {
        fail "the probe DEF has no wire for $net_name"
    }
    set box [[$inst findITerm $pin_name] getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        fail "the probe's wire $net_name starts at $x $y, off pin $pin_name at [$box xMin] [$box yMin] [$box xMax] [$box yMax]; move it in the probe DEF"
    }
}

check_antennas -verbose
set long [ant::check_net_violation n_long]
set short [ant::check_net_violation n_short]
if {!$long} {
    fail "check_antennas passed the 3,500 um wire into clk_host, so the LEF gives that pin no gate area"
}
if {$short} {
    fail "check_antennas flagged the 10 um wire into clk_core"
}
puts "lef_probe: PASS check_antennas flags the long wire into clk_host and passes the short one into clk_core"
