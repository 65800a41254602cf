read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# stripes and rails of each supply net, grouped by layer, direction and
# width; fill patches under the vias are no part of the plan
set groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ni {STRIPE FOLLOWPIN RING}} continue
            set horizontal [expr {[$wire getDX] >= [$wire getDY]}]
            set width [expr {$horizontal ? [$wire getDY] : [$wire getDX]}]
            set center [expr {$horizontal ? ([$wire yMin] + [$wire yMax]) / 2 : ([$wire xMin] + [$wire xMax]) / 2}]
            set key [list [[$wire getTechLayer] getName] [$net getName] [string tolower [$wire getWireShapeType]] \
                [expr {$horizontal ? "horizontal" : "vertical"}] $width]
            dict set groups $key $center 1
        }
    }
}

set lines {}
lappend lines "$::env(DESIGN) power grid, from $::env(ODB)"
lappend lines "die [microns [$die dx]] x [microns [$die dy]] um, lengths in um"
lappend lines ""
lappend lines [format "%-6s %-4s %-9s %-10s %7s %7s %8s %17s %9s" layer net kind direction width count pitch spacing first]
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key layer net kind direction width
    set centers [lsort -integer [dict keys [dict get $groups $key]]]
    set spacings {}
    foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
        dict incr spacings [expr {$high - $low}]
    }
    set pitch -
    set range -
    if {[dict size $spacings]} {
        set pitch [microns [lindex [lsort -stride 2 -index 1 -integer -decreasing $spacings] 0]]
        set sorted [lsort -integer [dict keys $spacings]]
        set range "[microns [lindex $sorted 0]]-[microns [lindex $sorted end]]"
    }
    lappend lines [format "%-6s %-4s %-9s %-10s %7s %7d %8s %17s %9s" $layer $net $kind $direction [microns $width] \
        [llength $centers] $pitch $range [microns [lindex $centers 0]]]
}

# supply pins, where the next level connects
lappend lines ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    set shapes [lmap {layer count} $layers { format "%d on %s" $count $layer }]
    lappend lines "pins of [$net getName]: [expr {[llength $shapes] ? [join $shapes {, }] : {none}}]"
}
lappend lines "pitch is the most common spacing between the centres of one net's stripes, first the lowest centre"

set output [open $::env(GRID).tmp w]
puts $output [join $lines \n]
close $output
file rename -force $::env(GRID).tmp $::env(GRID)
puts "grid: $::env(GRID), [dict size $groups] groups of stripes"

# the level's outline and pins for the next level up
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT).tmp
    file rename -force $::env(ABSTRACT).tmp $::env(ABSTRACT)
    puts "abstract: $::env(ABSTRACT)"
}
