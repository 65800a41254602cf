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

# a product whose core tiles are built to a partition pitch names it, and
# every partition must stand at that pitch from the one west of it
set pitch_detail ""
if {[info exists ::env(CHECK_PARTITION_PITCH)] && $::env(CHECK_PARTITION_PITCH) ne ""} {
    set pitch $::env(CHECK_PARTITION_PITCH)
    set pitches {}
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        set step [um [expr {[[[lindex $partitions $index] getBBox] xMin] - [[[lindex $partitions $index-1] getBBox] xMin]}]]
        lappend pitches [format %.3f $step]
        if {abs($step - $pitch) > 0.0005} {
            lappend outline_faults [format "%s at a pitch of %.3f um, not %.3f um" [[lindex $partitions $index] getName] $step $pitch]
        }
    }
    set pitch_detail [format ", pitch %s um (%.3f um)" [join $pitches {, }] $pitch]
}
set partition_box [[lindex $partitions 0] getBBox]
result outline [expr {[llength $outline_faults] == 0}] \
    [expr {[llength $outline_faults] ? [join $outline_faults {, }] : [format "die %.1f x %.1f um, partitions %.1f x %.1f um, channels %s um%s" \
        [um [$die dx]] [um [$die dy]] [um [$partition_box getDX]] [um [$partition_box getDY]] [join $channels {, }] $pitch_detail]}]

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

proc is_spare {inst} {
    regexp {^spare_c\d+_} [$inst getName]
}

set plain_flops {}
set scan_flops 0
set spare_flops 0
set stray_stages {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {[is_spare $inst]} {
        if {[string match SDFH* $master]} {
            incr spare_flops
        }
        continue
    }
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
    "$scan_flops scan flops, [llength $plain_flops] plain flops outside the synchronizers, [llength $stray_stages] synchronizer stages swapped, $spare_flops spare flops apart"

set axi_domain {}
foreach sink [sinks [[[$block findInst u_axi_clock_mux.u_mux] findITerm Y] getNet]] {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend axi_domain [$sink getInst]
    }
}

# a spare on a chain is traced through but not counted, so that the
# message names it
set on_chain 0
set chain_faults {}
set lengths {}
set chained_spares {}
foreach chain [concat $axi_chains $core_chains] {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set spares {}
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
        if {[llength $si] == 1 && $length + [llength $spares] <= $scan_flops + $spare_flops} {
            set inst [[lindex $si 0] getInst]
            if {[is_spare $inst]} {
                lappend spares [$inst getName]
            } else {
                if {($chain in $axi_chains) != ($inst in $axi_domain)} {
                    incr mixed
                }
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
    if {$mixed} {
        lappend chain_faults "chain $chain has $mixed flops of the other domain"
    }
    if {[llength $spares]} {
        lappend chain_faults "chain $chain takes spare flop [join $spares {, }]"
        lappend chained_spares {*}$spares
    }
}
result chains [expr {[llength $chain_faults] == 0 && $on_chain == $scan_flops}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {, }] : "chains [join [concat $axi_chains $core_chains] {, }] of [join $lengths {, }] flops, [llength $axi_domain] axi flops on chain [join $axi_chains {, }], $on_chain of $scan_flops scan flops"}]

set enables 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SE" &&
        [string match SDFH* [[[$sink getInst] getMaster] getName]] && ![is_spare [$sink getInst]]} {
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
result scan_enable [expr {$enables == $scan_flops && $largest <= $enable_fanout}] \
    "$enables scan enables reached from scan_en, at most $largest on one net (limit $enable_fanout)"

# revision: each bit of CL_ID's revision field from a pair of RVT ties, one
# on a net that reaches one read multiplexer cell of that bit alone, the
# other open, both near that cell's input
set revision_bits 8
set revision_reach 3.0
set revision_masters {u_high TIEHIx1_ASAP7_75t_R u_low TIELOx1_ASAP7_75t_R}
set read_register u_registers.response_rdata

# the data pin of the bit's read register within a few gates of the cell
proc reaches_register {inst pattern depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            set master [$next getMaster]
            if {[$master isSequential]} {
                if {[[$load getMTerm] getName] eq "D" && [string match $pattern [plain [$next getName]]]} {
                    return 1
                }
            } elseif {$depth > 0 && ![$master isBlock] && [reaches_register $next $pattern [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set revision_cells [dict create]
foreach inst $cells {
    if {[string match u_registers.u_revision.* [plain [$inst getName]]]} {
        dict set revision_cells [plain [$inst getName]] $inst
    }
}
set revision_faults {}
set revision_value 0
set farthest 0.0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set prefix "u_registers.u_revision.g_bit\[$bit\].u_bit"
    set outputs {}
    set drivers {}
    foreach {cell master} $revision_masters {
        if {![dict exists $revision_cells $prefix.$cell]} {
            lappend revision_faults "bit $bit has no $cell"
            continue
        }
        set inst [dict get $revision_cells $prefix.$cell]
        if {[[$inst getMaster] getName] ne $master} {
            lappend revision_faults "bit $bit $cell is [[$inst getMaster] getName]"
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        lappend outputs $output
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend drivers [list $cell $output $net]
        }
    }
    if {[llength $outputs] != 2} continue
    if {[llength $drivers] != 1} {
        lappend revision_faults "bit $bit has [llength $drivers] cells on a loaded net"
        continue
    }
    lassign [lindex $drivers 0] cell output net
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    set load_cells [lsort -unique [lmap iterm $loads { $iterm getInst }]]
    if {[llength $load_cells] != 1 || [llength [$net getBTerms]]} {
        lappend revision_faults "bit $bit reaches [llength $load_cells] cells and [llength [$net getBTerms]] ports"
        continue
    }
    set load [lindex $load_cells 0]
    if {[[$load getMaster] isSequential] || ![reaches_register $load "$read_register\\\[$bit\\\]*" 8]} {
        lappend revision_faults "bit $bit reaches [plain [$load getName]], no read multiplexer cell of the bit"
        continue
    }
    if {$cell eq "u_high"} {
        set revision_value [expr {$revision_value | (1 << $bit)}]
    }
    foreach from $outputs {
        lassign [pin_center $from] x0 y0
        foreach to $loads {
            lassign [pin_center $to] x1 y1
            set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $revision_reach} {
                lappend revision_faults [format "bit %d %s %.2f um from %s" $bit [plain [[$from getInst] getName]] $distance [plain [$to getName]]]
            }
        }
    }
}
result revision [expr {[llength $revision_faults] == 0}] \
    [expr {[llength $revision_faults] ? [join [lrange $revision_faults 0 7] {, }] : [format \
        "%d pairs of RVT ties, revision 0x%02x, each bit on one read multiplexer cell, the other cell open, at most %.2f um from its input (limit %.0f um)" \
        $revision_bits $revision_value $farthest $revision_reach]}]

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
# the grid covers the strip above the partitions
set core_area [$block getCoreArea]
set spare_width [um [$core_area dx]]
set spare_height [um [expr {[$core_area yMax] - $partition_y1}]]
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
    puts "cluster check: $failures failed"
    exit 1
}
puts "cluster check: all passed"
