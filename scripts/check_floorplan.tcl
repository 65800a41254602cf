foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# a miss listed in signoff/pending as floorplan_NAME stays open, not failed
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(floorplan_\w+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

proc result {name ok detail} {
    global failures pending
    if {$ok} {
        set verdict PASS
    } elseif {"floorplan_$name" in $pending} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s %-22s %s" $verdict $name $detail]
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_middle [um [expr {([$core xMin] + [$core xMax]) / 2}]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![[$inst getMaster] isFiller]} {
        lappend cells $inst
    }
}

# utilization and outline: the target holds for the routed layout, so the
# floorplan plans it with an allowance for the repair, hold and port buffers
# that come after placement. The floorplan's own figures (its log) must give
# the target, and the placed layout must hold at least the scan netlist and
# its srams, and leave the target's room for what follows
set target_utilization 53.0
set plan_tolerance 0.1
set used 0.0
foreach inst [concat $macros $cells] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_um2 [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $used / $core_um2}]
set plan {}
set file [open $::env(FLOORPLAN_LOG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan: cells ([\d.]+) um2, scan ([\d.]+) um2, planned cells ([\d.]+) um2, srams ([\d.]+) um2$} $line -> plan_cells plan_scan plan_planned plan_srams]} {
        set plan [list $plan_cells $plan_scan $plan_planned $plan_srams]
    }
}
close $file
if {$plan eq {}} {
    error "floorplan check: no line of planned figures in $::env(FLOORPLAN_LOG)"
}
lassign $plan plan_cells plan_scan plan_planned plan_srams
set planned [expr {100.0 * ($plan_planned + $plan_srams) / $core_um2}]
set netlist_share [expr {100.0 * ($plan_cells + $plan_scan + $plan_srams) / $core_um2}]
result utilization_plan [expr {abs($planned - $target_utilization) <= $plan_tolerance}] \
    [format "floorplan plans %.1f%% of %.0f um2 with %.0f um2 of cells after repair (target %.1f%%)" \
        $planned $core_um2 $plan_planned $target_utilization]
result utilization [expr {$utilization >= $netlist_share && $utilization <= $target_utilization}] \
    [format "%.1f%% placed, between the scan netlist's %.1f%% and the target %.1f%%" \
        $utilization $netlist_share $target_utilization]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set frozen_area 16009.0
result die_area [expr {abs($die_area / $frozen_area - 1) <= 0.01}] \
    [format "die %.3f x %.3f um, %.0f um2 (frozen %.0f um2, within 1%%)" [um [$die dx]] [um [$die dy]] $die_area $frozen_area]
set aspect [expr {$core_height / $core_width}]
result aspect [expr {$aspect >= 1.9 && $aspect <= 2.1}] [format "core %.2f x %.2f um, height over width %.2f" $core_width $core_height $aspect]

# macros: bank pairs in two columns flush with the west and east core
# edges, pins facing the middle, the reservoir against the north edge
set bank_srams {fakeregfile_128x64 fakeregfile_64x64}
set columns {}
set orientation_faults {}
set edge_faults {}
set reservoir_ok 0
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$master in $bank_srams} {
        regexp {\[(\d+)} [$inst getName] -> bank
        set west [expr {[um [$box xMax]] < $core_middle}]
        dict lappend columns [list $west $bank] [list $master [$box yMin] [$box yMax] [$box xMin]]
        if {($west && $orient ne "MY") || (!$west && $orient ne "R0")} {
            lappend orientation_faults "[$inst getName] $orient"
        }
        if {($west && [$box xMin] != [$core xMin]) || (!$west && [$box xMax] != [$core xMax])} {
            lappend edge_faults [$inst getName]
        }
    } elseif {$master eq "fakeram_256x64"} {
        set reservoir_ok [expr {[$box yMax] <= [$core yMax] && [um [expr {[$core yMax] - [$box yMax]}]] < 0.27}]
    }
}
result macro_orientation [expr {[llength $orientation_faults] == 0 && [dict size $columns] > 0}] \
    [expr {[llength $orientation_faults] ? "pins not facing the middle: [join $orientation_faults {, }]" : "[llength $macros] srams, west column MY, east column R0"}]
result macro_edges [expr {[llength $edge_faults] == 0 && $reservoir_ok}] \
    [expr {[llength $edge_faults] ? "not flush with the core edge: [join $edge_faults {, }]" : "bank srams flush with the side edges, reservoir [expr {$reservoir_ok ? {against} : {not against}}] the north edge"}]
set pair_faults {}
dict for {key members} $columns {
    if {[llength $members] != 2} {
        lappend pair_faults "bank [lindex $key 1] has [llength $members] srams"
        continue
    }
    lassign [lsort -index 1 -integer $members] lower upper
    if {[lindex $lower 0] ne "fakeregfile_64x64" || [lindex $upper 1] - [lindex $lower 2] > 2 * $dbu || [lindex $lower 3] != [lindex $upper 3]} {
        lappend pair_faults "bank [lindex $key 1]"
    }
}
result bank_pairs [expr {[llength $pair_faults] == 0}] \
    [expr {[llength $pair_faults] ? "histogram bank not stacked on its latency bank: [join $pair_faults {, }]" : "each histogram bank stands on its latency bank"}]

set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$box xMin] % $grid || [$box yMin] % $grid || ![$inst isFixed]} {
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal [$inst getName]
        }
    }
}
result macro_legal [expr {[llength $illegal] == 0}] \
    [expr {[llength $illegal] ? "outside the core, off grid, loose or overlapping: [join [lsort -unique $illegal] {, }]" : "inside the core, on the grid, fixed, apart"}]

# keep-outs: no cell inside a macro's halo, no row piece too short for a
# tap, and the room beside the sram pins not crowded
set halo_x 1.08
set halo_y 0.54
set shortest_row 14.0
set hold_room 5.0
set hold_room_density 60.0
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x * $dbu && [$box xMin] < [$keep xMax] + $halo_x * $dbu &&
            [$box yMax] > [$keep yMin] - $halo_y * $dbu && [$box yMin] < [$keep yMax] + $halo_y * $dbu} {
            incr intruders
        }
    }
}
result halos [expr {$intruders == 0}] "$intruders cells within [format %.2f $halo_x] x [format %.2f $halo_y] um of a macro"
set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $shortest_row} {
        incr short_rows
    }
}
result row_pieces [expr {$short_rows == 0}] "$short_rows rows shorter than $shortest_row um"
set worst_room 0.0
foreach macro $macros {
    if {[[$macro getMaster] getName] ni $bank_srams} continue
    set keep [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set x0 [expr {[$keep xMax] + $halo_x * $dbu}]
    } else {
        set x0 [expr {[$keep xMin] - ($halo_x + $hold_room) * $dbu}]
    }
    set x1 [expr {$x0 + $hold_room * $dbu}]
    set filled 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], [$keep yMax]) - max([$box yMin], [$keep yMin])}]
        if {$dx > 0 && $dy > 0} {
            set filled [expr {$filled + double($dx) * $dy}]
        }
    }
    set density [expr {100.0 * $filled / (double($x1 - $x0) * [$keep getDY])}]
    set worst_room [expr {max($worst_room, $density)}]
}
result hold_room [expr {$worst_room <= $hold_room_density}] \
    [format "densest %.1f um strip beside sram pins is %.1f%% full (at most %.0f%%)" $hold_room $worst_room $hold_room_density]

# pins: records on the south edge, the rest on the north edge, signals on
# M5 and supplies on M6
set side_faults {}
set layer_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} {
                    lappend layer_faults "$name on $layer"
                }
                continue
            }
            if {$layer ne "M5"} {
                lappend layer_faults "$name on $layer"
            }
            if {[string match {rec[01]_*} $name]} {
                set ok [expr {[$box yMin] == [$die yMin]}]
            } else {
                set ok [expr {[$box yMax] == [$die yMax]}]
            }
            if {!$ok} {
                lappend side_faults $name
            }
        }
    }
}
result pin_sides [expr {[llength $side_faults] == 0}] \
    [expr {[llength $side_faults] ? "on the wrong edge: [join [lrange $side_faults 0 9] {, }]" : "records south, events, configuration, clock, reset and test north"}]
result pin_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 9] {, }] : "signal pins on M5, supply pins on M6"}]

# routing layers: no wire, via or pin of the block above M6
set top_layer M6
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend above [$layer getName]
    }
}
set file [open $::env(DEF)]
set text [join [lsearch -all -inline -not -glob [split [read $file] \n] TRACKS*] \n]
close $file
set high [regexp -all "\\m([join $above |])\\M" $text]
result routing_layers [expr {$high == 0}] "$high uses of [join $above {, }] in the layout"

# scan: every flop a scan flop on a chain, chains traced through buffers
# and inverters from scan_in to scan_out, and every scan enable on the
# buffer tree of scan_en
set chains 8
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend found {*}[sinks [$out getNet]]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

set plain 0
set scan_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFHQx4* $master]} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    }
}
result scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops"

set on_chain 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [sinks $net]
        set si {}
        foreach sink $next {
            if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
                lappend si $sink
            }
        }
        if {[llength $si] == 1 && $length <= $scan_flops} {
            incr length
            set net [[[lindex $si 0] getInst] findITerm QN]
            set net [$net getNet]
            continue
        }
        foreach sink $next {
            if {[string match *dbBTerm* $sink]} {
                set end [$sink getName]
            }
        }
        break
    }
    lappend lengths $length
    incr on_chain $length
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [expr {$end eq {} ? {no port} : $end}] after $length flops"
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result chains [expr {[llength $chain_faults] == 0 && $on_chain == $scan_flops && $spread <= 1}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {, }] : "$chains chains of [join $lengths {, }] flops, $on_chain of $scan_flops scan flops"}]

set enables 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SE"} {
        incr enables
    }
}
set largest 0
foreach net [$block getNets] {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    set largest [expr {max($largest, $count)}]
}
set enable_fanout 128
result scan_enable [expr {$enables >= $scan_flops && $largest <= $enable_fanout}] \
    "$enables scan enables reached from scan_en, at most $largest on one net (limit $enable_fanout)"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
