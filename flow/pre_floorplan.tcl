# Scan replacement and core outline

# Replace every flip-flop by its scan twin
# This must come before the power grid, because scan_replace crashes on this
# kit once the grid is built. Stitching follows placement.
set_dft_config -clock_mixing no_mix
scan_replace

# Sum the area that the core must hold
# ABC's buffers are left out, because the floorplan stage removes them. A tie
# cell counts once for each pin it drives, because the floorplan stage gives
# every such pin a tie of its own.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                set cell_area [expr {$cell_area + $area * max(1, $loads)}]
            }
        }
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from utilization and aspect ratio
# The rows are 3.78 um high on a 0.48 um site, so the core snaps to both.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {0.48 * round(sqrt($core_area / $aspect) / 0.48)}]
set height [expr {3.78 * round($width * $aspect / 3.78)}]
set margin $::env(CORE_MARGIN)

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
