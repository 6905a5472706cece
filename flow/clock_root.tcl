# Clock net tracing

# Find the clock port behind a clock net
# The trace walks back through buffers, inverters and clock gates. It
# returns the port's name and whether a clock gate lies on the way, or an
# empty list where no port is found.
proc clock_root {net} {
    set gated 0
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
            set gated 1
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
}
