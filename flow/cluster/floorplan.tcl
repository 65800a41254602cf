source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set m4_pitch 0.048
set m5_pitch 0.048

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# outline: the partitions side by side along the south edge, above a strip
# of rows for the record port buffers, and a strip for the shared logic and
# srams above them; the partition's height follows from its abstract
set partitions [instances_of mps_partition]
if {[llength $partitions] != 4} {
    error "floorplan: expected 4 partitions, found [llength $partitions]"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height

set margin 1.08
set record_strip 4.0

# the shared strip holds the hot-table srams against the north edge, and
# below them the merge inputs' rows and the event wires to the merge
set event_room 12.0
set shared_strip [expr {[lindex [size_of [lindex [instances_of fakeram_256x128] 0]] 1] + $event_room}]

# the partitions stand on the M5 track grid, so that their pins meet the
# top's tracks; channels of 4 um, well inside the 12 um allowed, leave
# room for the top's straps and the wires that pass between partitions,
# and the cluster's width follows from the partitions
set channel 4.0
set side 3.0
set partition_pitch [snap_down [expr {$partition_width + $channel}] $m5_pitch]
set row_span [expr {3 * $partition_pitch + $partition_width}]
set partition_x0 [snap_down $side $m5_pitch]
set die_width [snap [expr {$row_span + 2 * $partition_x0}] $site_width]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - 2 * $margin}] $site_width]}]
set partition_y0 [expr {$core_y0 + [snap $record_strip $row_height]}]
set partition_y1 [expr {$partition_y0 + $partition_height}]
set core_y1 [expr {$core_y0 + [snap [expr {$partition_y1 - $core_y0 + $shared_strip}] $row_height]}]
set die_height [expr {$core_y1 + $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um at a pitch of %.3f um" \
    $die_width $die_height $partition_width $partition_height $partition_pitch]

# partitions in the order of their cores, west to east
set index 0
foreach partition $partitions {
    set x [expr {$partition_x0 + $index * $partition_pitch}]
    place_macro -macro_name $partition -location [list $x $partition_y0] -orientation R0 -exact
    incr index
}

# hot-table srams on either side of the middle with their pins facing the
# merge between them, the west one mirrored, both against the north edge
set hot_banks [instances_of fakeram_256x128]
set staging [instances_of fakeram7_64x256]
if {[llength $hot_banks] != 2 || [llength $staging] != 1} {
    error "floorplan: expected 2 hot-table srams and 1 staging buffer, found [llength $hot_banks] and [llength $staging]"
}
set middle [expr {$die_width / 2}]
set merge_gap 24.0
lassign [size_of [lindex $hot_banks 0]] hot_width hot_height
set hot_y [snap_down [expr {$core_y1 - $hot_height}] $m4_pitch]
set hot_west_x [snap_down [expr {$middle - $merge_gap / 2 - $hot_width}] $site_width]
set hot_east_x [snap [expr {$middle + $merge_gap / 2}] $site_width]
place_macro -macro_name [lindex $hot_banks 0] -location [list $hot_west_x $hot_y] -orientation MY -exact
place_macro -macro_name [lindex $hot_banks 1] -location [list $hot_east_x $hot_y] -orientation R0 -exact

# staging buffer against the north edge east of the hot table, its pins
# facing the spill engine between them
set spill_gap 24.0
lassign [size_of $staging] staging_width staging_height
set staging_x [snap [expr {$hot_east_x + $hot_width + $spill_gap}] $site_width]
set staging_y [snap_down [expr {$core_y1 - $staging_height}] $m4_pitch]
place_macro -macro_name $staging -location [list $staging_x $staging_y] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows, end caps and taps; the channels between the partitions and the
# margins beside them are narrower than a tapped row, so they lose their rows
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# room beside the sram pins for the hold buffers that every input needs
set hold_room 5.0
foreach sram [concat $hot_banks $staging] {
    set box [[$block findInst $sram] getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[[$block findInst $sram] getOrient] eq "MY"} {
        set x0 [expr {double([$box xMax]) / $dbu + $halo_x}]
    } else {
        set x0 [expr {double([$box xMin]) / $dbu - $halo_x - $hold_room}]
    }
    create_blockage -region [list $x0 $y0 [expr {$x0 + $hold_room}] $y1] -max_density 40
}

# merge input buffers right above their partition's event pins, since the
# event path has no cycle to spare for a wire stage; each region is sized
# for its registers at a quarter density, which leaves room for their scan
# twins and the head mux
set buffer_density 0.25
set index 0
foreach partition $partitions {
    set box [[$block findInst $partition] getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set area 0.0
    set members {}
    set prefix "u_event_merge.gen_buffer\[$index\]."
    foreach inst [$block getInsts] {
        # the database escapes the brackets of hierarchical names
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {[llength $members] == 0} {
        error "floorplan: no registers found for the merge input of $partition"
    }
    set y0 [expr {$partition_y1 + $halo_y}]
    set y1 [expr {$y0 + [snap [expr {$area / $buffer_density / ($x1 - $x0)}] $row_height]}]
    set region [odb::dbRegion_create $block merge_input$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region merge_input$index]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: merge input %d, %d cells of %.0f um2 in %.1f x %.1f um" \
        $index [llength $members] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr index
}

# pins from the committed list: records on the south edge straight below
# the partition pins that they feed, the event stream over the merge and
# the spill link over the spill engine on the north edge, axi, clocks,
# resets and test on the west edge beside the shared strip
if {$::env(PIN_LIST) ne ""} {
    source flow/common/pins.tcl
    place_listed_pins $::env(PIN_LIST)
} else {
    source flow/cluster/pin_plan.tcl
}

# the revision cells are RVT ties, which the repair below is not given, and
# are held with their nets so that no later repair takes a bit from its pair
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match *u_revision.* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr revision_cells
    }
}
if {$revision_cells != 16} {
    error "floorplan: expected 16 revision cells, found $revision_cells"
}

# one tie cell beside each tied pin, but one for all tied pins of a macro
set tie_separation 0.5
foreach tie [get_lib_pins {*/TIEHIx1_ASAP7_75t_L/H */TIELOx1_ASAP7_75t_L/L}] {
    repair_tie_fanout -separation $tie_separation $tie
}
source flow/common/ties.tcl
share_macro_ties

report_design_area
save_stage
