source flow/common/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# area to plan for
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_$flavor]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

# the core area follows from the utilization, with repair, hold buffers,
# ties and taps on top of the scan netlist, for which the routed layouts
# needed 18% of the scan netlist's area (55.6% on a core planned with 10%);
# the core is twice as tall as wide, and the cluster's width follows
set margin 1.08
set repair_share 0.18
set utilization 0.53
set planned_cells [expr {($cell_area + $scan_area) * (1 + $repair_share)}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, planned cells %.0f um2, srams %.0f um2" \
    $cell_area $scan_area $planned_cells $macro_area]
puts [format "floorplan: the netlist asks for a core of %.0f um2" $core_area]

# srams by kind, each bank's by its index
proc srams_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set index 0
            regexp {\[(\d+)} [$inst getName] -> index
            lappend found [list $index [$inst getName]]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set hist_banks [srams_of fakeregfile_128x64]
set lat_banks [srams_of fakeregfile_64x64]
set reservoir [lindex [srams_of fakeram_256x64] 0]
set bank_count [llength $hist_banks]
if {$bank_count != [llength $lat_banks] || $bank_count % 2 != 0 || $reservoir eq ""} {
    error "floorplan: expected pairs of bank srams and one reservoir, found $bank_count and [llength $lat_banks]"
}

# the outline fixed at RTL freeze for each bank count (Implementation plan,
# Status, and Eight-bank derivative, Outline); the area that the netlist
# asks for must stay within 2% of it, which leaves room for the repairs
# made after the freeze
set frozen_cores {
    4 {87.750 175.770}
    8 {115.830 231.120}
}
if {![dict exists $frozen_cores $bank_count]} {
    error "floorplan: no outline is fixed for $bank_count banks"
}
lassign [dict get $frozen_cores $bank_count] core_width core_height
set frozen_area [expr {$core_width * $core_height}]
if {$frozen_area == 0 || abs($core_area / $frozen_area - 1) > 0.02} {
    error [format "floorplan: the netlist asks for a core of %.0f um2, more than 2%% from the frozen %.0f um2" \
        $core_area $frozen_area]
}
set die_width [expr {$core_width + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, %.0f um2, the netlist's ask %+.2f%%" $core_width $core_height \
    $frozen_area [expr {100.0 * ($core_area / $frozen_area - 1)}]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# bank stacks on the west and east edges, pins facing the middle, each
# histogram bank above its latency bank; the west stacks are mirrored. A
# side holds as many stacks side by side as its pairs need to fit the
# core's height, and an inner stack stands off the outer one by room for
# the outer banks' hold buffers and read-modify-write logic
set stack_gap 1.08
set stack_channel 18.0
lassign [size_of [lindex $hist_banks 0]] bank_width hist_height
set pair_height [expr {$hist_height + [lindex [size_of [lindex $lat_banks 0]] 1] + 2 * $stack_gap}]
set side_pairs [expr {$bank_count / 2}]
set stacks [expr {int(ceil($side_pairs * $pair_height / $core_height))}]
set stack_pairs [expr {int(ceil(double($side_pairs) / $stacks))}]
set column_height [expr {$stack_pairs * $pair_height}]
set column_top [expr {$core_y0 + [snap [expr {($core_height + $column_height) / 2}] $row_height]}]
set stack_pitch [expr {$bank_width + $stack_channel}]
puts [format "floorplan: %d stacks of %d bank pairs on each side, %.2f um tall" $stacks $stack_pairs $column_height]

# a stack off the core edge is set so that its pins, 24 nm squares on the
# sram's edge, lie midway between two M5 tracks: with pin centres 2 to 16
# nm from a track, a trial route reached them by M4 jogs into the sram
# that broke spacing to its supply rails. The outer stacks stand flush with
# the core edges as the four-bank columns do; the derivative's core width
# puts the east one's pin centres 22 nm from a track, and the west one
# routed clean at 8 nm in both products
set m5_offset 0.012
set m5_pitch 0.048
set pin_half 0.012
proc midway_shift {pin_center} {
    global m5_offset m5_pitch
    set phase [expr {fmod($pin_center - $m5_offset, $m5_pitch)}]
    expr {$m5_pitch / 2 - $phase}
}

for {set bank 0} {$bank < $bank_count} {incr bank} {
    set west [expr {$bank < $side_pairs}]
    set side_index [expr {$bank % $side_pairs}]
    set offset [expr {($side_index / $stack_pairs) * $stack_pitch}]
    if {$offset > 0} {
        if {$west} {
            set offset [expr {$offset + [midway_shift [expr {$core_x0 + $offset + $bank_width - $pin_half}]]}]
        } else {
            set offset [expr {$offset - [midway_shift [expr {$core_x1 - $offset - $bank_width + $pin_half}]]}]
        }
    }
    set hist [lindex $hist_banks $bank]
    set lat [lindex $lat_banks $bank]
    if {$side_index % $stack_pairs == 0} {
        set y $column_top
    }
    foreach sram [list $hist $lat] {
        lassign [size_of $sram] width height
        set y [expr {$y - $height}]
        if {$west} {
            place_macro -macro_name $sram -location [list [expr {$core_x0 + $offset}] $y] -orientation MY
        } else {
            place_macro -macro_name $sram -location [list [expr {$core_x1 - $width - $offset}] $y] -orientation R0
        }
        set y [expr {$y - $stack_gap}]
    }
}

# reservoir against the north edge, in the middle; its pins go on the M4
# tracks, whose pitch it keeps to, so it is set just below the core edge
set m4_pitch 0.048
lassign [size_of $reservoir] reservoir_width reservoir_height
set reservoir_x [snap [expr {($core_x0 + $core_x1 - $reservoir_width) / 2}] $site_width]
set reservoir_y [expr {floor(($core_y1 - $reservoir_height) / $m4_pitch) * $m4_pitch}]
place_macro -macro_name $reservoir -location [list $reservoir_x $reservoir_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows, end caps and taps; the macros stand flush with the core edges, so
# no row piece is left beside them that would miss its tap
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# room beside the sram pins for the hold buffers that every input needs
set hold_room 5.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + $hold_room}] $y1] -max_density 40
    } else {
        create_blockage -region [list [expr {$x0 - $halo_x - $hold_room}] $y0 [expr {$x0 - $halo_x}] $y1] -max_density 40
    }
}

# pins from the committed list, records on the south edge and everything
# else on the north edge, so that they stay where integration expects them
if {$::env(PIN_LIST) ne ""} {
    source flow/common/pins.tcl
    place_listed_pins $::env(PIN_LIST)
} else {
    source flow/partition/pin_plan.tcl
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
