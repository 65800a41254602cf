# spare kit of one cluster: kind, master, count
set spare_kit {
    or4   OR4x1_ASAP7_75t_R   3
    or3   OR3x1_ASAP7_75t_R   1
    and2  AND2x2_ASAP7_75t_R  1
    sdfh  SDFHx1_ASAP7_75t_R  1
    ao22  AO22x1_ASAP7_75t_R  1
    ao21  AO21x1_ASAP7_75t_R  1
    inv   INVx2_ASAP7_75t_R   2
    buf   BUFx4_ASAP7_75t_R   1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    xor2  XOR2x1_ASAP7_75t_R  1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_prefix spare_

proc is_spare {inst} {
    string match $::spare_prefix* [$inst getName]
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# free sites by row near the given points: 0 free, 1 taken by a placed
# cell, 2 closed (fixed cells, halos, blockages, regions and cells placed
# here)
proc site_map {points reach} {
    set block [ord::get_db_block]
    set map [dict create]
    set by_y [dict create]
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach point $points {
            lassign $point x y
            if {abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $reach} {
                dict set map $index [list $row [lrepeat [$row getSiteCount] 0]]
                dict lappend by_y [$box yMin] $index
                break
            }
        }
        incr index
    }
    if {![dict size $map]} {
        error "spares: no rows near the grid points"
    }
    set row_height [[[lindex [dict get $map [lindex [dict keys $map] 0]] 0] getSite] getHeight]

    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set state [expr {[$inst isFixed] ? 2 : 1}]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] 2]
            }
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $state]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2]
        }
    }

    set low [tcl::mathfunc::min {*}[dict keys $by_y]]
    foreach item $boxes {
        lassign $item bx0 by0 bx1 by1 state
        set first_y [expr {$low + max(0, ($by0 - $low) / $row_height) * $row_height}]
        for {set row_y $first_y} {$row_y < $by1} {incr row_y $row_height} {
            if {![dict exists $by_y $row_y]} continue
            foreach index [dict get $by_y $row_y] {
                lassign [dict get $map $index] row sites
                set box [$row getBBox]
                if {$bx1 <= [$box xMin] || $bx0 >= [$box xMax]} continue
                set width [[$row getSite] getWidth]
                set first [expr {max(0, ($bx0 - [$box xMin]) / $width)}]
                set last [expr {min([llength $sites], ($bx1 - [$box xMin] + $width - 1) / $width) - 1}]
                for {set site $first} {$site <= $last} {incr site} {
                    if {[lindex $sites $site] < $state} {
                        lset sites $site $state
                    }
                }
                dict set map $index [list $row $sites]
            }
        }
    }
    return $map
}

# the site run within reach of the point that nothing fixed closes, with
# the fewest sites that placed cells take, nearest first; the run is then
# closed
proc take_sites {map_name x y width {reach 4000}} {
    upvar $map_name map
    set best {}
    dict for {index entry} $map {
        lassign $entry row sites
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $y) > $reach} continue
        set site_width [[$row getSite] getWidth]
        set needed [expr {($width + $site_width - 1) / $site_width}]
        set count [llength $sites]
        set first [expr {max(0, ($x - $reach - [$box xMin]) / $site_width)}]
        set end [expr {min($count, ($x + $reach - [$box xMin]) / $site_width + 1)}]
        if {$first + $needed > $end} continue

        # sliding sums over the run: taken sites and closed sites
        set taken 0
        set closed 0
        for {set site $first} {$site < $first + $needed} {incr site} {
            set state [lindex $sites $site]
            if {$state == 2} {incr closed} else {incr taken $state}
        }
        for {set start $first} {1} {incr start} {
            if {!$closed} {
                set site_x [expr {[$box xMin] + $start * $site_width}]
                set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best eq "" || $taken < [lindex $best 0] ||
                    ($taken == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $taken $distance $index $start $needed $site_x [$box yMin] [$row getOrient]]
                }
            }
            set next [expr {$start + $needed}]
            if {$next >= $end} break
            set state [lindex $sites $start]
            if {$state == 2} {incr closed -1} else {incr taken -$state}
            set state [lindex $sites $next]
            if {$state == 2} {incr closed} else {incr taken $state}
        }
    }
    if {$best eq ""} {
        # a point over an sram takes the nearest free rows beyond it, up to
        # 32 um away for a point over the middle of the staging buffer
        if {$reach < 32000} {
            return [take_sites map $x $y $width [expr {2 * $reach}]]
        }
        error "spares: no free sites near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    lassign $best taken distance index start needed site_x site_y orient
    lassign [dict get $map $index] row sites
    for {set site $start} {$site < $start + $needed} {incr site} {
        lset sites $site 2
    }
    dict set map $index [list $row $sites]
    list $site_x $site_y $orient
}

proc place_at {inst place} {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# clusters on a grid over each region of logic rows, the fewest columns and
# rows whose pitch stays within max_pitch; inputs on the cluster's tie,
# outputs open, the flip-flop on the clock
proc place_spares {regions max_pitch clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set points {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set columns [expr {int(ceil(($x1 - $x0) / $max_pitch - 1e-9))}]
        set rows [expr {int(ceil(($y1 - $y0) / $max_pitch - 1e-9))}]
        set pitch_x [expr {($x1 - $x0) / $columns}]
        set pitch_y [expr {($y1 - $y0) / $rows}]
        puts [format "spares: region %.1f x %.1f um, %d x %d clusters, pitch %.1f x %.1f um" \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}] $columns $rows $pitch_x $pitch_y]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list [dbu [expr {$x0 + ($column + 0.5) * $pitch_x}]] \
                    [dbu [expr {$y0 + ($row + 0.5) * $pitch_y}]]]
            }
        }
    }
    set map [site_map $points [dbu 16.0]]

    set cluster 0
    set cells 0
    set area 0.0
    foreach point $points {
        lassign $point x y
        set name [format "%sc%02d" $::spare_prefix $cluster]
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L] connect $tie_net
        place_at $tie [take_sites map $x $y [[$tie getMaster] getWidth]]
        $tie setDoNotTouch 1
        set members [list $tie]
        foreach {kind master count} $::spare_kit {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
                place_at $inst [take_sites map $x $y [[$inst getMaster] getWidth]]
                # a held flip-flop stops the tree builder
                if {![[$inst getMaster] isSequential]} {
                    $inst setDoNotTouch 1
                }
                lappend members $inst
            }
        }
        $tie_net setDoNotTouch 1
        foreach inst $members {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / [dbu 1.0] / [dbu 1.0]}]
        }
        incr cells [llength $members]
        incr cluster
    }
    puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster $cells $area]
}

# a revision bit's pair beside the cell that takes the bit
proc place_revision_cells {pattern} {
    set block [ord::get_db_block]
    set pairs [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict lappend pairs [file rootname [string map {.u_high "" .u_low ""} [$inst getName]]] $inst
        }
    }
    set points {}
    set loads [dict create]
    dict for {bit cells} $pairs {
        set load ""
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        set load [$other getInst]
                    }
                }
            }
        }
        if {[llength $cells] != 2 || $load eq ""} {
            error "revision: $bit has [llength $cells] cells and no load"
        }
        set box [$load getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set loads $bit $point
        lappend points $point
    }
    set map [site_map $points [dbu 16.0]]
    dict for {bit cells} $pairs {
        lassign [dict get $loads $bit] x y
        foreach inst $cells {
            place_at $inst [take_sites map $x $y [[$inst getMaster] getWidth]]
        }
    }
    puts "revision: [dict size $pairs] pairs placed beside their loads"
}
