# each signal pin takes the layer, rectangle and status of its row in the
# list. A port that the list lacks, a row without its port, a rectangle off
# its edge and a pin that comes out other than listed stop the stage.
proc place_listed_pins {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    # rows of the list
    set listed [dict create]
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#" || [string match "port\t*" $line]} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 9} {
            error "pins: cannot read the line '$line' of $path"
        }
        set name [lindex $fields 0]
        if {[dict exists $listed $name]} {
            error "pins: $name is listed twice in $path"
        }
        dict set listed $name [lrange $fields 1 end]
    }

    # the design's signal ports against the list
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $listed [$bterm getName]]} {
            error "pins: port [$bterm getName] has no pin in $path"
        }
    }

    dict for {name fields} $listed {
        lassign $fields direction layer side x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name is listed in $path but is no port of the design"
        }
        set port_kind "[string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
        if {$port_kind ne "$direction signal"} {
            error "pins: $name is listed as a $direction signal in $path, but the port is $port_kind"
        }

        # the list is in microns to the database unit, so the centre and
        # size are taken in database units to avoid rounding in the tool
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        lassign $box dbu_x0 dbu_y0 dbu_x1 dbu_y1
        set edges [dict create north [expr {$dbu_y1 == [$die yMax]}] south [expr {$dbu_y0 == [$die yMin]}] \
            west [expr {$dbu_x0 == [$die xMin]}] east [expr {$dbu_x1 == [$die xMax]}]]
        if {![dict exists $edges $side] || ![dict get $edges $side]} {
            error "pins: $name is listed on the $side edge in $path, but its rectangle does not reach it"
        }

        # each pin keeps its status in release 3.0, placed where the pin
        # placer chose the position and fixed where the floorplan gave it,
        # because the status is written into every layout after this one.
        # The database holds a fixed pin as FIRM, which DEF writes as FIXED.
        switch -- $status {
            PLACED { set placed_status -placed_status; set database_status PLACED }
            FIXED { set placed_status {}; set database_status FIRM }
            default { error "pins: $name has the status '$status' in $path, not PLACED or FIXED" }
        }
        place_pin -pin_name $name -layer $layer {*}$placed_status \
            -location [list [expr {($dbu_x0 + $dbu_x1) / 2.0 / $dbu}] [expr {($dbu_y0 + $dbu_y1) / 2.0 / $dbu}]] \
            -pin_size [list [expr {double($dbu_x1 - $dbu_x0) / $dbu}] [expr {double($dbu_y1 - $dbu_y0) / $dbu}]]

        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    [$bpin getPlacementStatus]]
            }
        }
        if {$shapes ne [list [concat $layer $box $database_status]]} {
            error "pins: $name came out as $shapes, not as listed ([concat $layer $box $database_status])"
        }
    }
    puts "pins: [dict size $listed] signal pins placed from $path"
}
