# SPEF corner scaling

# Write a copy of a SPEF file with every capacitance scaled
# Sign-off takes the corners from the nominal rules by their capacitance alone, so the
# resistance stays as extracted.
proc scale_spef {from to factor} {
    set source [open $from]
    set target [open $to w]
    set section ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> keyword]} {
            set section $keyword
            if {$keyword eq "D_NET" && [regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line -> head total tail]} {
                set line $head[format %.6g [expr {$total * $factor}]]$tail
            }
        } elseif {$section eq "CAP" && [regexp {^(\S+\s.*\s)([-+0-9.eE]+)\s*$} $line -> head value]} {
            set line $head[format %.6g [expr {$value * $factor}]]
        }
        puts $target $line
    }
    close $source
    close $target
}
