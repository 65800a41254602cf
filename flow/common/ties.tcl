# the tie cells that feed pins of one macro are merged into one, which
# stands beside those pins after placement; a constant needs no drive, so
# a cell for each pin (the bank srams' 64 write-mask pins) only adds cells.
# The shared nets are kept from the repairs, which would split them again.
proc share_macro_ties {} {
    set block [ord::get_db_block]
    set removed 0
    set shared {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set kept [dict create]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            set driver ""
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } else {
                    incr loads
                }
            }
            if {$driver eq "" || $loads != 1 || ![string match TIE* [[$driver getMaster] getName]]} continue
            set master [[$driver getMaster] getName]
            if {![dict exists $kept $master]} {
                dict set kept $master $net
                lappend shared $net
                continue
            }
            $iterm disconnect
            $iterm connect [dict get $kept $master]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
        }
    }
    foreach net $shared {
        $net setDoNotTouch 1
    }
    puts "ties: $removed tie cells of macro pins merged into one a macro"
}
