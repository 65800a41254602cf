foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# the database escapes the brackets of hierarchical names
proc plain {name} {
    string map {\\ ""} $name
}

set core [$block getCoreArea]
set die [$block getDieArea]

set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mps_partition"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]

# outline: four partitions side by side along the south edge, above the
# strip for the record buffers, with narrow channels between them
set channel_limit 12.0
set record_strip 4.0
set outline_faults {}
if {[llength $partitions] != 4} {
    lappend outline_faults "[llength $partitions] partitions"
}
set channels {}
set previous ""
foreach partition $partitions {
    set box [$partition getBBox]
    if {[$partition getOrient] ne "R0" || ![$partition isFixed]} {
        lappend outline_faults "[$partition getName] [$partition getOrient]"
    }
    if {abs([um [expr {[$box yMin] - [$core yMin]}]] - $record_strip) > 0.27} {
        lappend outline_faults [format "%s %.2f um above the core edge" [$partition getName] [um [expr {[$box yMin] - [$core yMin]}]]]
    }
    if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        lappend channels [format %.3f $channel]
        if {$channel < 0 || $channel > $channel_limit} {
            lappend outline_faults "channel of $channel um west of [$partition getName]"
        }
    }
    set previous $partition
}
# the cluster's width follows from the partitions, so beyond the outer
# ones it has no more than a channel's room on either side
if {[llength $partitions] == 4} {
    set west_side [um [expr {[[[lindex $partitions 0] getBBox] xMin] - [$die xMin]}]]
    set east_side [um [expr {[$die xMax] - [[[lindex $partitions end] getBBox] xMax]}]]
    foreach side [list $west_side $east_side] {
        if {$side < 0 || $side > $channel_limit} {
            lappend outline_faults [format "%.3f um beside an outer partition" $side]
        }
    }
}
set partition_box [[lindex $partitions 0] getBBox]
result outline [expr {[llength $outline_faults] == 0}] \
    [expr {[llength $outline_faults] ? [join $outline_faults {, }] : [format "die %.1f x %.1f um, partitions %.1f x %.1f um, channels %s um" \
        [um [$die dx]] [um [$die dy]] [um [$partition_box getDX]] [um [$partition_box getDY]] [join $channels {, }]]}]

# macros: inside the core, on the grid, fixed and apart; the hot-table srams
# face the merge between them, and they and the staging buffer stand
# against the north edge
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat $partitions $srams]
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
    [expr {[llength $illegal] ? "outside the core, off grid, loose or overlapping: [join [lsort -unique $illegal] {, }]" : "[llength $macros] macros inside the core, on the grid, fixed, apart"}]

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sram_faults {}
set hot_banks 0
foreach sram $srams {
    set box [$sram getBBox]
    set master [[$sram getMaster] getName]
    if {[um [expr {[$core yMax] - [$box yMax]}]] >= 0.27} {
        lappend sram_faults "[plain [$sram getName]] off the north edge"
    }
    if {$master eq "fakeram_256x128"} {
        incr hot_banks
        set west [expr {[$box xMax] <= $middle}]
        if {($west && [$sram getOrient] ne "MY") || (!$west && [$sram getOrient] ne "R0")} {
            lappend sram_faults "[plain [$sram getName]] [$sram getOrient]"
        }
    } elseif {[$sram getOrient] ne "R0"} {
        lappend sram_faults "[plain [$sram getName]] [$sram getOrient]"
    }
}
result sram_placement [expr {[llength $sram_faults] == 0 && $hot_banks == 2}] \
    [expr {[llength $sram_faults] ? [join $sram_faults {, }] : "hot-table srams face the middle, srams against the north edge"}]

# keep-outs: no cell inside a macro's halo or in the channels between the
# partitions, and the rows left beside the macros long enough for taps
set halo_x 1.08
set halo_y 0.54
set shortest_row 14.0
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

set partition_y0 [[[lindex $partitions 0] getBBox] yMin]
set partition_y1 [[[lindex $partitions 0] getBBox] yMax]
set channel_cells 0
foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMax] <= $partition_y0 || [$box yMin] >= $partition_y1} continue
    incr channel_cells
}
set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $shortest_row} {
        incr short_rows
    }
}
result channels [expr {$channel_cells == 0 && $short_rows == 0}] \
    "$channel_cells cells beside the partitions, $short_rows rows shorter than $shortest_row um"

# merge input buffers: every register of one stands right above the north
# edge of its partition
set reach 6.0
set merge_faults {}
set merge_registers 0
set index 0
foreach partition $partitions {
    set box [$partition getBBox]
    set prefix "u_event_merge.gen_buffer\[$index\]."
    foreach inst $cells {
        if {[string first $prefix [plain [$inst getName]]] != 0} continue
        incr merge_registers
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMax] ||
            [um [expr {[$cell yMax] - [$box yMax]}]] > $reach} {
            lappend merge_faults [plain [$inst getName]]
        }
    }
    incr index
}
result merge_inputs [expr {[llength $merge_faults] == 0 && $merge_registers > 0}] \
    [expr {[llength $merge_faults] ? "[llength $merge_faults] away from their partition: [join [lrange $merge_faults 0 4] {, }]" : "$merge_registers registers within $reach um above their partition"}]

# pins: records on the south edge straight below their partition's pin,
# events and spill link on the north edge, the rest on the west edge;
# signals on M4 and M5, supplies on M9
set side_faults {}
set layer_faults {}
set aligned 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M9"} {
                    lappend layer_faults "$name on $layer"
                }
                continue
            }
            if {[regexp {^core([0-3])_(rec[01]_.*)$} $name -> core pin]} {
                set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]
                set iterm [[lindex $partitions $core] findITerm $pin]
                if {$iterm ne "NULL"} {
                    set target [$iterm getBBox]
                    if {[$box xMin] + [$box xMax] == [$target xMin] + [$target xMax]} {
                        incr aligned
                    } else {
                        lappend side_faults "$name not below its partition pin"
                    }
                }
            } elseif {[regexp {^(evt|spill)_} $name]} {
                set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}]
            } else {
                set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}]
            }
            if {!$ok} {
                lappend side_faults "$name on $layer"
            }
        }
    }
}
result pin_sides [expr {[llength $side_faults] == 0}] \
    [expr {[llength $side_faults] ? [join [lrange $side_faults 0 9] {, }] : "$aligned record pins below their partition pins, events and spill north, the rest west"}]
result pin_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 9] {, }] : "signal pins on M4 and M5, supply pins on M9"}]

# routing layers: signals up to M7, M8 and M9 for the supplies alone
set top_layer M7
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend above [$layer getName]
    }
}
set file [open $::env(DEF)]
set text [read $file]
close $file
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high [regexp -all "\\m([join $above |])\\M" $nets]
result routing_layers [expr {$high == 0}] "$high uses of [join $above {, }] by signal nets"

# partition supplies: every M6 supply pin of each partition meets an M7
# strap of its net
set supply_faults {}
set pin_count 0
foreach partition $partitions {
    lassign [$partition getLocation] origin_x origin_y
    foreach net {VDD VSS} {
        set vias {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} {
                    lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        foreach mpin [[[$partition getMaster] findMTerm $net] getMPins] {
            foreach geometry [$mpin getGeometry] {
                incr pin_count
                set x0 [expr {$origin_x + [$geometry xMin]}]
                set y0 [expr {$origin_y + [$geometry yMin]}]
                set x1 [expr {$origin_x + [$geometry xMax]}]
                set y1 [expr {$origin_y + [$geometry yMax]}]
                set joined 0
                foreach via $vias {
                    lassign $via via_x0 via_y0 via_x1 via_y1
                    if {$via_x0 < $x1 && $x0 < $via_x1 && $via_y0 < $y1 && $y0 < $via_y1} {
                        incr joined
                    }
                }
                if {$joined == 0} {
                    lappend supply_faults "[$partition getName] $net pin at [format %.2f [um $y0]] um"
                }
            }
        }
    }
}
result partition_supply [expr {[llength $supply_faults] == 0 && $pin_count > 0}] \
    [expr {[llength $supply_faults] ? "[llength $supply_faults] pins without a via: [join [lrange $supply_faults 0 4] {, }]" : "all $pin_count M6 supply pins of the partitions meet M7 straps of their net"}]

# scan: every flop but the synchronizers' own stages a scan flop on one of
# the top's chains, the axi domain's alone on its chain, and every scan
# enable on the buffer tree of scan_en
set synchronizers {u_core_reset_sync.* u_axi_reset_sync.*}
set axi_chains {32}
set core_chains {33 34 35}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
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

set plain_flops {}
set scan_flops 0
set stray_stages {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    set synchronizer 0
    foreach pattern $synchronizers {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {$synchronizer} {
            lappend stray_stages $name
        }
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master] && !$synchronizer} {
        lappend plain_flops $name
    }
}
result scan_flops [expr {[llength $plain_flops] == 0 && [llength $stray_stages] == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain_flops] plain flops outside the synchronizers, [llength $stray_stages] synchronizer stages swapped"

set axi_domain {}
foreach sink [sinks [[[$block findInst u_axi_clock_mux.u_mux] findITerm Y] getNet]] {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend axi_domain [$sink getInst]
    }
}

set on_chain 0
set chain_faults {}
set lengths {}
foreach chain [concat $axi_chains $core_chains] {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set end ""
    set mixed 0
    while {$net ne "NULL"} {
        set si {}
        set next [sinks $net]
        foreach sink $next {
            if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
                lappend si $sink
            }
        }
        if {[llength $si] == 1 && $length <= $scan_flops} {
            set inst [[lindex $si 0] getInst]
            if {($chain in $axi_chains) != ($inst in $axi_domain)} {
                incr mixed
            }
            incr length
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
    if {$mixed} {
        lappend chain_faults "chain $chain has $mixed flops of the other domain"
    }
}
result chains [expr {[llength $chain_faults] == 0 && $on_chain == $scan_flops}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {, }] : "chains [join [concat $axi_chains $core_chains] {, }] of [join $lengths {, }] flops, [llength $axi_domain] axi flops on chain [join $axi_chains {, }], $on_chain of $scan_flops scan flops"}]

set enables 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SE" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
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
result scan_enable [expr {$enables == $scan_flops && $largest <= $enable_fanout}] \
    "$enables scan enables reached from scan_en, at most $largest on one net (limit $enable_fanout)"

if {$failures} {
    puts "cluster check: $failures failed"
    exit 1
}
puts "cluster check: all passed"
