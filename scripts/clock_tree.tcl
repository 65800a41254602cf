set level $::env(LEVEL)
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

set out [open $report w]
puts $out [format "%-9s %-14s %-5s %6s %8s %8s %8s %8s" clock sinks corner count min mean max skew]
set failed {}
set max_skew $::env(MAX_SKEW_PS)
set max_insertion $::env(MAX_INSERTION_PS)
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups {}
    set untimed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        # a register behind a clock mux is listed for both of its clocks
        if {$name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} continue
        set value [latency $pin]
        if {$value eq ""} {
            incr untimed
            continue
        }
        set group [group_of $pin]
        dict lappend groups $group $value
        if {$group ne "srams"} {
            dict lappend groups registers $value
        }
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
close $out

set file [open $report]
puts -nonewline [read $file]
close $file
if {[llength $failed]} {
    puts "FAIL clock tree of $level at $corner: [join $failed {, }]"
    exit 1
}
puts "PASS clock tree of $level at $corner"
