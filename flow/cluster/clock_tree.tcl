source flow/common/straps.tcl

# latency of the rising edge of a clock at a pin, midway between early and
# late, at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# insertion from a block's clock pin to its registers, as its timing view
# states it: midway between the shortest and longest clock tree path, at
# the sharpest input slew of the table
proc block_insertion {view} {
    set file [open $view]
    set text [read $file]
    close $file
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\("([-0-9.eE+]+)}]
        if {![regexp $pattern $text -> $kind]} {
            error "$view states no $kind clock tree path"
        }
    }
    expr {($min + $max) / 2}
}

# arrivals at the registers of a clock at one corner, srams and blocks
# left out
proc register_arrivals {clock corner} {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        set value [clock_arrival $pin $clock $corner]
        if {$value ne ""} {
            lappend values $value
        }
    }
    return $values
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# arrival at each group of sinks of the clocks at one corner: the top's
# registers by clock, its srams, and each partition's registers, taken as
# the arrival at its clock pin and the insertion that its view states
proc clock_groups {corner partition_view} {
    set groups {}
    foreach clock {core_clk axi_clk} {
        dict set groups $clock [register_arrivals $clock $corner]
    }
    foreach cell [get_cells -filter is_memory *] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set value [clock_arrival $pin core_clk $corner]
            if {$value ne ""} {
                dict lappend groups srams $value
            }
        }
    }
    set insertion [block_insertion $partition_view]
    foreach cell [get_cells -filter "is_macro && !is_memory" *] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set value [clock_arrival $pin core_clk $corner]
            if {$value ne ""} {
                dict lappend groups [get_full_name $cell] [expr {$value + $insertion}]
            }
        }
    }
    return $groups
}

# one line for each group at each corner, then the top's own registers
# together, and those with the partitions' registers
proc report_clock_groups {label} {
    foreach corner $::env(CORNERS) {
        set groups [clock_groups $corner [lindex [lsearch -all -inline $::env(LIBS_$corner) *mps_partition_*] 0]]
        set own [concat [dict get $groups core_clk] [dict get $groups axi_clk]]
        set all $own
        dict for {name values} $groups {
            if {$name ni {core_clk axi_clk srams}} {
                lappend all {*}$values
            }
        }
        dict set groups own $own
        dict set groups "registers and blocks" $all
        puts [format "%s: %-5s %-22s %6s %8s %8s %8s %8s" $label $corner sinks count min mean max spread]
        dict for {name values} $groups {
            set sorted [lsort -real $values]
            puts [format "%s: %-5s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $label $corner $name [llength $values] \
                [lindex $sorted 0] [mean $values] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        }
    }
}

# buffers one after another ahead of a clock pin until its arrival at the
# slow corner comes within half a buffer of the target. A whole buffer is
# too coarse a step for the skew between partitions, so the last one then
# takes the size and threshold voltage that bring the arrival nearest the
# target, with the kit's delay cells among them (the flow bars them
# elsewhere), and one more sized buffer is kept where it brings the
# arrival nearer still
set ::delay_sizes {}
foreach flavor {L R} {
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        lappend ::delay_sizes ${size}_ASAP7_75t_$flavor
    }
}

# the size of a buffer ahead of a pin that brings its arrival nearest the
# target; returns the signed miss
proc size_delay {buffer pin clock target} {
    set best ""
    foreach size $::delay_sizes {
        replace_cell $buffer $size
        estimate_parasitics -placement
        set miss [expr {$target - [clock_arrival $pin $clock slow]}]
        if {$best eq "" || abs($miss) < abs($best_miss)} {
            set best $size
            set best_miss $miss
        }
    }
    replace_cell $buffer $best
    estimate_parasitics -placement
    return $best_miss
}

proc delay_pin {pin clock target name location} {
    set buffers {}
    set step 0.0
    while {1} {
        set gap [expr {$target - [clock_arrival $pin $clock slow]}]
        if {$gap < $step / 2} break
        lappend buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
            -location $location -buffer_name $name -net_name $name]
        estimate_parasitics -placement
        set step [expr {$gap - $target + [clock_arrival $pin $clock slow]}]
        if {$step <= 0} {
            error "delay_pin: a buffer ahead of [get_full_name $pin] does not delay it"
        }
    }
    if {[llength $buffers] == 0} {
        return {}
    }

    unset_dont_use [get_lib_cells $::delay_sizes]
    set miss [size_delay [lindex $buffers end] $pin $clock $target]
    if {$miss > 0} {
        set extra [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
            -location $location -buffer_name $name -net_name $name]
        estimate_parasitics -placement
        set extra_miss [size_delay $extra $pin $clock $target]
        if {abs($extra_miss) < abs($miss)} {
            lappend buffers $extra
        } else {
            # take the extra buffer out again: its load goes back on its input
            set inst [sta::sta_to_db_inst $extra]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            estimate_parasitics -placement
        }
    }
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    return $buffers
}
