set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

source scripts/read_levels.tcl
if {!$final} {
    error "clock tree: $level has no clock tree before its final layout"
}

# the latency of a sink is taken midway between its early and late arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc group_of {pin} {
    global copies
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        return srams
    }
    set name [get_full_name $pin]
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return own
}

proc figures {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# in shift, test mode holds every clock gate's test enable at 1, and the
# timer passes no clock edge through a gate whose enable is constant; the
# tree's cells and wires are the same in both modes, so the gates are taken
# open here to measure the arrivals behind them
set held_gates 0
if {$mode eq "shift"} {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            set_case_analysis 0 $pin
            incr held_gates
        }
    }
}

# the registers on port paths: those that a data input reaches and those
# that reach an output, the clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
if {![dict size $port_registers]} {
    error "clock tree: no register on a port path"
}

# the worst slew of a clock pin, rising or falling, at this corner
proc slew_of {pin} {
    set worst ""
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}

set out [open $report w]
puts $out "mode $mode, corner $corner[expr {$held_gates ? ", $held_gates clock gates taken open" : ""}]"
puts $out [format "%-9s %-14s %-5s %6s %8s %8s %8s %8s" clock sinks corner count min mean max skew]
set failed {}
set max_skew $::env(MAX_SKEW_PS)
set max_insertion $::env(MAX_INSERTION_PS)
set max_port_offset $::env(MAX_PORT_OFFSET_PS)
set max_sram_slew $::env(MAX_SRAM_CLOCK_SLEW_PS)
set port_lines {}
set slew_lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups {}
    set untimed 0
    set on_ports {}
    set worst_slew 0
    set worst_slew_pin ""
    set worst_sram_slew 0
    set worst_sram_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        # a register behind a clock mux is listed for both of its clocks
        if {$name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} continue
        set value [latency $pin]
        set slew [slew_of $pin]
        if {$value eq "" || $slew eq ""} {
            incr untimed
            continue
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
        set group [group_of $pin]
        if {$group eq "srams" && $slew > $worst_sram_slew} {
            set worst_sram_slew $slew
            set worst_sram_pin [get_full_name $pin]
        }
        dict lappend groups $group $value
        if {$group ne "srams"} {
            dict lappend groups registers $value
            if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
                lappend on_ports [list $value [get_full_name $pin]]
            }
        }
    }
    lappend slew_lines [format "%-9s clock-pin slew at %s, %s: worst %.1f ps at %s" $name $corner $mode $worst_slew $worst_slew_pin]
    # sign-off's clocks check holds the registers' clock pins to the limit,
    # not the srams', which are held here where a limit is given
    if {$max_sram_slew ne "" && $worst_sram_slew > $max_sram_slew} {
        lappend failed [format "%s sram clock-pin slew %.1f ps over %s at %s" $name $worst_sram_slew $max_sram_slew $worst_sram_pin]
    }
    if {$untimed} {
        lappend failed "$name reaches $untimed register clock pins with no arrival"
    }
    if {![dict exists $groups registers]} {
        lappend failed "$name reaches no register"
        continue
    }
    foreach group [concat registers own $copies srams] {
        if {![dict exists $groups $group]} continue
        lassign [figures [dict get $groups $group]] count low mean high skew
        puts $out [format "%-9s %-14s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $name $group $corner $count $low $mean $high $skew]
    }

    # targets hold for every register of the clock at this level
    lassign [figures [dict get $groups registers]] count low mean high skew
    if {[llength $on_ports]} {
        set far ""
        set far_offset 0
        foreach entry $on_ports {
            lassign $entry value pin
            if {abs($value - $mean) >= $far_offset} {
                set far_offset [expr {abs($value - $mean)}]
                set far $pin
            }
        }
        lappend port_lines [format "%-9s %d registers on port paths, farthest %.1f ps from the mean %.1f ps: %s" \
            $name [llength $on_ports] $far_offset $mean $far]
        if {$far_offset > $max_port_offset} {
            lappend failed [format "%s port register %s %.1f ps from the mean, over %s" $name $far $far_offset $max_port_offset]
        }
    }
    if {$max_skew eq "" || $max_insertion eq ""} {
        lappend failed "$name has no skew or insertion target"
    } else {
        if {$skew > $max_skew} {
            lappend failed [format "%s skew %.1f ps over %s" $name $skew $max_skew]
        }
        if {$high > $max_insertion} {
            lappend failed [format "%s insertion %.1f ps over %s" $name $high $max_insertion]
        }
    }
}
foreach line [concat $port_lines $slew_lines] {
    puts $out $line
}
close $out

set file [open $report]
puts -nonewline [read $file]
close $file
if {[llength $failed]} {
    puts "FAIL clock tree of $level in $mode at $corner: [join $failed {, }]"
    exit 1
}
puts "PASS clock tree of $level in $mode at $corner"
