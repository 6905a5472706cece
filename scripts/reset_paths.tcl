# Core reset paths to SRAM inputs and host-access decisions

# Take a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "reset_paths: FAIL $message"
    exit 1
}

# Read the design in functional mode
set results [setting RESULTS_DIR build/flow/results/ihp-sg13g2/dalby_spc/base]
set design [setting CORR_DESIGN $results/6_final.odb]
if {![file readable $design]} {
    fail "cannot read $design"
}
if {![info exists ::env(SLOW_LIB_FILES)]} {
    fail "SLOW_LIB_FILES is not set; run in the flow's environment"
}
read_db $design
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
set ::clock_tree_built 0
read_sdc constraints/func.sdc
puts "reset_paths: $design"

# Registers that must never see the asynchronous core reset
# These are the SRAM wrappers' enable, address and write-data registers and
# the state, acknowledge and error of the host access in csr. RESET_TARGETS
# adds patterns, to show that the check fails.
set patterns {
    u_map*.memory_enable* u_map*.write_enable* u_map*.read_enable*
    u_map*.address* u_map*.write_data*
    u_coef.memory_enable* u_coef.write_enable* u_coef.read_enable*
    u_coef.address* u_coef.write_data*
    u_csr.state* u_csr.port_ack* u_csr.port_err*
}
lappend patterns {*}[setting RESET_TARGETS ""]

set block [ord::get_db_block]
set targets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            lappend targets $inst
            break
        }
    }
}
set pattern_count [llength $patterns]
puts "reset_paths: [llength $targets] registers match $pattern_count patterns"
if {[llength $targets] < 200} {
    fail "only [llength $targets] target registers; the names no longer match the netlist"
}

# Find the registers that the asynchronous core reset clears
# A flip-flop is reset by it when its RESET_B pin has the core reset
# synchronizer or the rst_core_n port in its fan-in. Flip-flops without a
# reset have RESET_B tied high.
set reset_source {u_core_reset.second*}
proc core_reset_cleared {inst} {
    global reset_source
    set pin [sta::find_pin "[$inst getName]/RESET_B"]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0
    }
    foreach source [get_fanin -to $pin -flat -startpoints_only] {
        set name [get_full_name $source]
        if {$name eq "rst_core_n" || [string match $reset_source $name]} {
            return 1
        }
    }
    return 0
}

# Check the fan-in of each target's data pin
# Only the functional data pin D is followed. The scan data pin is held off
# by scan_en in functional mode.
set cleared [dict create]
set checked [dict create]
set violations 0
foreach inst $targets {
    set data [sta::find_pin "[$inst getName]/D"]
    if {$data eq "NULL" || $data eq ""} {
        fail "[$inst getName] has no D pin"
    }
    foreach source [get_fanin -to $data -flat -startpoints_only] {
        set source_name [get_full_name $source]
        if {$source_name eq "rst_core_n"} {
            puts "reset_paths: [$inst getName]/D has the rst_core_n port in its fan-in"
            incr violations
            continue
        }
        set source_cell [$source instance]
        if {$source_cell eq "NULL" || $source_cell eq ""} {
            continue
        }
        set source_inst [sta::sta_to_db_inst $source_cell]
        set key [$source_inst getName]
        if {![dict exists $checked $key]} {
            dict set checked $key [core_reset_cleared $source_inst]
        }
        if {[dict get $checked $key]} {
            dict incr cleared $key
            incr violations
            if {[dict get $cleared $key] == 1} {
                puts "reset_paths: [$inst getName]/D is reached from $key, which the asynchronous core reset clears"
            }
        }
    }
}
puts "reset_paths: [dict size $checked] source registers read, [dict size $cleared] of them cleared by the asynchronous core reset"
if {$violations} {
    fail "$violations paths from registers that the asynchronous core reset clears"
}
puts "reset_paths: PASS"
