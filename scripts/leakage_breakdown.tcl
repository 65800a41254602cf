set level $::env(LEVEL)
set corner $::env(CORNER)

source scripts/read_levels.tcl

# partitions read from their timing views stand as leaf cells
if {[info exists ::env(BLACK_BOX)]} {
    lassign $::env(BLACK_BOX) box_cell box_count
    set boxes [get_cells -quiet -filter "ref_name == $box_cell" *]
    if {[llength $boxes] != $box_count} {
        error "leakage: $level holds [llength $boxes] black boxes of $box_cell, not $box_count"
    }
    foreach box $boxes {
        if {[$box liberty_cell] eq "NULL"} {
            error "leakage: black box [get_full_name $box] has no timing view"
        }
    }
}

# the timer weighs each state's leakage by the probability of its when
# condition, from the constraints' constants and the default activity
with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching design_leakage total]} {
    error "leakage: no total in the power report of $level at $corner"
}

set table [open $::env(TABLE) w]
puts $table [join {instance cell library clock_output leakage_w} \t]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    set library -
    if {$cell ne "NULL"} {
        set library [file dirname [get_full_name $cell]]
    }
    set clock_output 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set clock_output 1
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        $library $clock_output $leakage] \t]
}
puts $table "# design\t$design_leakage"
close $table
puts [format "leakage %s %s %.4f mW" $level $corner [expr {$design_leakage * 1e3}]]
