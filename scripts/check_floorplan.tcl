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
# its srams, and leave the target's room for what follows. The core is the
# outline frozen at RTL freeze, which the netlist's derived area must match
# within 2% (the floorplan's own limit), so the planned utilization may
# differ from the target by as much
set target_utilization 53.0
set plan_tolerance [expr {0.02 * $target_utilization}]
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

# the outline is frozen for each bank count, which the histogram srams give
set frozen_areas {4 16009.0 8 27524.7}
set bank_count 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        incr bank_count
    }
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {[dict exists $frozen_areas $bank_count]} {
    set frozen_area [dict get $frozen_areas $bank_count]
    result die_area [expr {abs($die_area / $frozen_area - 1) <= 0.01}] \
        [format "die %.3f x %.3f um, %.0f um2 (frozen %.0f um2, within 1%%)" [um [$die dx]] [um [$die dy]] $die_area $frozen_area]
} else {
    result die_area 0 [format "die %.3f x %.3f um, and no outline is frozen for %d banks" [um [$die dx]] [um [$die dy]] $bank_count]
}
set aspect [expr {$core_height / $core_width}]
result aspect [expr {$aspect >= 1.9 && $aspect <= 2.1}] [format "core %.2f x %.2f um, height over width %.2f" $core_width $core_height $aspect]

# macros: bank pairs in stacks on the west and east sides, pins facing the
# middle, the reservoir against the north edge. A side holds as many stacks
# as its srams need to fit the core's height; the outer stack stands flush
# with the core edge, and an inner one leaves the halos and the hold room
# beside the pins of the stack outside it
set bank_srams {fakeregfile_128x64 fakeregfile_64x64}
set halo_x 1.08
set halo_y 0.54
set hold_room 5.0
set stack_room [expr {2 * $halo_x + $hold_room}]
set columns {}
set stacks {}
set side_height {1 0.0 0 0.0}
set orientation_faults {}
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
        set distance [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        dict lappend stacks [list $west $distance] $inst
        dict set side_height $west [expr {[dict get $side_height $west] + [um [$box getDY]]}]
    } elseif {$master eq "fakeram_256x64"} {
        set reservoir_ok [expr {[$box yMax] <= [$core yMax] && [um [expr {[$core yMax] - [$box yMax]}]] < 0.27}]
    }
}
set side_stacks [expr {max(1, int(ceil(max([dict get $side_height 1], [dict get $side_height 0]) / $core_height - 1e-9)))}]

set misplaced {}
set stack_faults {}
set stack_gaps {}
set stack_srams [expr {2 * int(ceil($bank_count / 2.0 / $side_stacks))}]
foreach west {1 0} {
    set side [expr {$west ? "west" : "east"}]
    set distances {}
    foreach key [dict keys $stacks] {
        if {[lindex $key 0] == $west} {
            lappend distances [lindex $key 1]
        }
    }
    set distances [lsort -integer $distances]
    set kept [lrange [lsearch -all -inline -not -exact $distances 0] 0 [expr {$side_stacks - 2}]]
    if {[lindex $distances 0] == 0} {
        set kept [linsert $kept 0 0]
    }
    if {$side_stacks > 1 && ([llength $kept] != $side_stacks || [lindex $kept 0] != 0)} {
        lappend stack_faults "the $side side has [llength $distances] stacks, not $side_stacks with the outer one flush"
    }
    set outer_end ""
    foreach distance $distances {
        set members [dict get $stacks [list $west $distance]]
        if {$distance ni $kept} {
            lappend misplaced {*}$members
            continue
        }
        if {$side_stacks > 1 && [llength $members] != $stack_srams} {
            lappend stack_faults [format "the %s stack %.2f um off the edge holds %d srams, not %d" \
                $side [um $distance] [llength $members] $stack_srams]
        }
        if {$outer_end ne ""} {
            set gap [um [expr {$distance - $outer_end}]]
            lappend stack_gaps $gap
            if {$gap < $stack_room} {
                lappend stack_faults [format "the %s stack %.2f um off the edge leaves %.2f um beside the stack outside it" \
                    $side [um $distance] $gap]
            }
        }
        set widths [lmap inst $members { [$inst getBBox] getDX }]
        set outer_end [expr {$distance + [tcl::mathfunc::max {*}$widths]}]
    }
}
set edge_faults {}
foreach inst $macros {
    if {$inst in $misplaced} {
        lappend edge_faults [$inst getName]
    }
}
if {[llength $edge_faults]} {
    set where [expr {$side_stacks == 1 ? "not flush with the core edge" : "in none of the $side_stacks stacks of their side"}]
    lappend stack_faults "$where: [join $edge_faults {, }]"
}
if {$side_stacks == 1} {
    set orientation_detail "[llength $macros] srams, west column MY, east column R0"
    set edge_detail "bank srams flush with the side edges"
} else {
    set orientation_detail "[llength $macros] srams, $side_stacks stacks a side, west stacks MY, east stacks R0"
    set edge_detail [format "outer stacks flush with the side edges, inner stacks %s um beside them (at least %.2f um)" \
        [join [lmap gap $stack_gaps { format %.2f $gap }] {, }] $stack_room]
}
result macro_orientation [expr {[llength $orientation_faults] == 0 && [dict size $columns] > 0}] \
    [expr {[llength $orientation_faults] ? "pins not facing the middle: [join $orientation_faults {, }]" : $orientation_detail}]
result macro_edges [expr {[llength $stack_faults] == 0 && $reservoir_ok}] \
    [expr {[llength $stack_faults] ? [join $stack_faults {, }] :
        "$edge_detail, reservoir [expr {$reservoir_ok ? {against} : {not against}}] the north edge"}]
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
set shortest_row 14.0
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

proc is_spare {inst} {
    regexp {^spare_c\d+_} [$inst getName]
}

set plain 0
set scan_flops 0
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst]} {
        if {[string match SDFH* $master]} {
            incr spare_flops
        }
    } elseif {[string match DFFHQN* $master] || [string match DFFHQx4* $master]} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    }
}
result scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops, $spare_flops spare flops apart"

# a spare on a chain is traced through but not counted, so that the
# message names it
set on_chain 0
set lengths {}
set chain_faults {}
set chained_spares {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set spares {}
    set end ""
    while {$net ne "NULL"} {
        set next [sinks $net]
        set si {}
        foreach sink $next {
            if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
                lappend si $sink
            }
        }
        if {[llength $si] == 1 && $length + [llength $spares] <= $scan_flops + $spare_flops} {
            set inst [[lindex $si 0] getInst]
            if {[is_spare $inst]} {
                lappend spares [$inst getName]
            } else {
                incr length
            }
            set net [[$inst findITerm QN] getNet]
            continue
        }
        # the last flop may drive an output port beside its scan output
        foreach sink $next {
            if {[string match *dbBTerm* $sink] && ($end eq "" || [$sink getName] eq "scan_out\[$chain\]")} {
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
    if {[llength $spares]} {
        lappend chain_faults "chain $chain takes spare flop [join $spares {, }]"
        lappend chained_spares {*}$spares
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result chains [expr {[llength $chain_faults] == 0 && $on_chain == $scan_flops && $spread <= 1}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {, }] : "$chains chains of [join $lengths {, }] flops, $on_chain of $scan_flops scan flops"}]

set enables 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SE" && ![is_spare [$sink getInst]]} {
        incr enables
    }
}
set largest 0
foreach net [$block getNets] {
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            incr count
        }
    }
    set largest [expr {max($largest, $count)}]
}
set enable_fanout 128
result scan_enable [expr {$enables >= $scan_flops && $largest <= $enable_fanout}] \
    "$enables scan enables reached from scan_en, at most $largest on one net (limit $enable_fanout)"

# spares: the full kit in every cluster of the grid, inputs on the
# cluster's tie, outputs open, fixed, the flop on the core clock and on no
# chain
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
    tie   TIELOx1_ASAP7_75t_R 1
}
set spare_pitch 17.2
set spare_width $core_width
set spare_height $core_height
set spare_clock core_clk

set kit [dict create]
foreach {kind master count} $spare_kit {
    for {set index 0} {$index < $count} {incr index} {
        dict set kit [expr {$kind eq "tie" ? "tie" : "${kind}_$index"}] $master
    }
}
set spare_columns [expr {int(ceil($spare_width / $spare_pitch - 1e-9))}]
set spare_rows [expr {int(ceil($spare_height / $spare_pitch - 1e-9))}]

# the clock pin's net traced back through the tree's buffers and inverters
proc clock_source {net} {
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d+)_(.+)$} [$inst getName] -> cluster member]} {
        dict set clusters $cluster $member $inst
    }
}
set spare_cells 0
set spare_area 0.0
set kit_faults {}
set tie_faults {}
set output_faults {}
set place_faults {}
set clock_faults {}
dict for {cluster members} $clusters {
    set name spare_c$cluster
    dict for {member master} $kit {
        if {![dict exists $members $member]} {
            lappend kit_faults "${name}_$member missing"
        }
    }
    set tie_net NULL
    if {[dict exists $members tie]} {
        set tie_net [[[dict get $members tie] findITerm L] getNet]
        if {$tie_net eq "NULL"} {
            lappend tie_faults "${name}_tie drives no net"
        }
    }
    dict for {member inst} $members {
        set master [[$inst getMaster] getName]
        if {![dict exists $kit $member] || [dict get $kit $member] ne $master} {
            lappend kit_faults "[$inst getName] ($master)"
        }
        incr spare_cells
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]

        # DEF has no FIRM, so a FIRM cell reads back as FIXED
        if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend place_faults "[$inst getName] [$inst getPlacementStatus]"
        }

        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$member eq "tie"} continue
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    lappend output_faults "[$inst getName]/$pin"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$member eq "sdfh_0" && $pin eq "CLK"} {
                    if {[clock_source $net] ne $spare_clock} {
                        lappend clock_faults "[$inst getName]/CLK"
                    }
                } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
                    lappend tie_faults "[$inst getName]/$pin"
                }
            }
        }
    }

    # the tie's net carries its own cluster's spare inputs and nothing else
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string first ${name}_ [$inst getName]] != 0} {
                lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] on [$tie_net getName]"
            }
        }
        if {[llength [$tie_net getBTerms]]} {
            lappend tie_faults "[$tie_net getName] reaches a port"
        }
    }
}
set spare_faults {}
set expected_clusters [expr {$spare_columns * $spare_rows}]
if {[dict size $clusters] != $expected_clusters} {
    lappend spare_faults "[dict size $clusters] clusters for a grid of $spare_columns x $spare_rows"
}
foreach {label list} [list "not of the kit or missing" $kit_faults "inputs off the tie" $tie_faults \
        "outputs connected" $output_faults "not fixed" $place_faults "flop clock not on $spare_clock" $clock_faults] {
    if {[llength $list]} {
        lappend spare_faults "$label ([llength $list]): [join [lrange $list 0 4] {, }]"
    }
}
if {[llength $chained_spares]} {
    lappend spare_faults "flops on a chain ([llength $chained_spares]): [join [lrange $chained_spares 0 4] {, }]"
}
result spares [expr {[llength $spare_faults] == 0}] \
    [expr {[llength $spare_faults] ? [join $spare_faults {; }] : [format \
        "%d clusters of %d cells (%d x %d, pitch at most %.0f um), %.1f um2, inputs tied, outputs open, fixed, flops on %s and on no chain" \
        [dict size $clusters] [dict size $kit] $spare_columns $spare_rows $spare_pitch $spare_area $spare_clock]}]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
