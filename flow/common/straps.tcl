# x of the M5 ground strap nearest to a point, among those that pass it
# over a row of cells, where the strap meets the rails; in database units
proc nearest_strap {x y} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y <= [$box yMax]} {
            lappend rows [list [$box xMin] [$box xMax]]
        }
    }
    set best ""
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || $y < [$box yMin] || $y > [$box yMax]} continue
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            set over_row 0
            foreach row $rows {
                if {$middle > [lindex $row 0] && $middle < [lindex $row 1]} {
                    set over_row 1
                }
            }
            if {$over_row && ($best eq "" || abs($middle - $x) < abs($best - $x))} {
                set best $middle
            }
        }
    }
    if {$best eq ""} {
        set dbu [$block getDbUnitsPerMicron]
        error "nearest_strap: no M5 ground strap passes [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] over a row"
    }
    return $best
}
