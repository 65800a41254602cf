# pins by the floorplan's rule, for a layout whose pin list is still to be
# written: records on the south edge, everything else on the north edge,
# clear of the reservoir's pins; scripts/pin_list.py then writes the list
# from this floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match {rec[01]_*} $name]} {
        lappend south $name
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
        lappend north $name
    }
}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
set reservoir_box [[$block findInst $reservoir] getBBox]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 \
    -exclude left:* -exclude right:* \
    -exclude top:[expr {double([$reservoir_box xMin]) / $dbu - 1}]-[expr {double([$reservoir_box xMax]) / $dbu + 1}]
