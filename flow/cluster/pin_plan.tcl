# pins by the floorplan's rule, for a layout whose pin list is still to be
# written; scripts/pin_list.py then writes the list from this floorplan

# records on the south edge, each pin straight below the partition pin that
# it feeds
set records 0
set index 0
foreach partition $partitions {
    foreach iterm [[$block findInst $partition] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {rec[01]_*} $pin]} continue
        set box [$iterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        place_pin -pin_name core${index}_$pin -layer M5 -location [list $x 0] -force_to_die_boundary
        incr records
    }
    incr index
}
puts "floorplan: $records record pins below their partitions"

# event stream over the merge and spill link over the spill engine, north
# edge; axi, clocks, resets and test on the west edge beside the shared strip
set north_events {}
set north_spill {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match {core[0-3]_rec*} $name]} continue
    if {[string match evt_* $name]} {
        lappend north_events $name
    } elseif {[string match spill_* $name]} {
        lappend north_spill $name
    } else {
        lappend west $name
    }
}

# the buses are spread over their stretch of the edge, not packed at the
# least pitch next to their logic; the events take the middle of the north
# edge, with a quarter to spare, and the spill link the rest to the east
set pin_spacing 0.4
set event_width [expr {[llength $north_events] * $pin_spacing * 1.25}]
set events_x0 [expr {$middle - $event_width / 2}]
set events_x1 [expr {$middle + $event_width / 2}]
set_io_pin_constraint -pin_names $north_events -region top:$events_x0-$events_x1
set_io_pin_constraint -pin_names $north_spill -region top:$events_x1-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names $west -region left:[expr {$partition_y1 + 2}]-[expr {$die_height - 2}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance $pin_spacing \
    -exclude bottom:* -exclude right:*
