set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

source scripts/read_levels.tcl

# every loaded net of a final layout has parasitics; an output that drives
# nothing, such as an unused carry, needs none
proc loaded {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set found 0
    while {!$found && [$edges has_next]} {
        set found [expr {[[$edges next] role] eq "wire"}]
    }
    $edges finish
    return $found
}

report_parasitic_annotation -report_unannotated > $report.annotation
set file [open $report.annotation]
set lines [split [read $file] \n]
close $file
set partial [lsearch -regexp $lines {^Found \d+ partially}]
if {![regexp {^Found \d+ unannotated drivers} [lindex $lines 0]] ||
    ![regexp {^Found (\d+) partially} [lindex $lines $partial] -> partially]} {
    error "flat timing: no annotation counts in $report.annotation"
}
set unannotated 0
foreach line [lrange $lines 1 [expr {$partial - 1}]] {
    if {[string trim $line] ne "" && [loaded [string trim $line]]} {
        incr unannotated
    }
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report.paths
report_check_types -violators -digits 1 >> $report.paths

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# an untimed design reports an infinite slack, which is no pass
set failed {}
foreach {name value} [list setup $setup hold $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend failed "no $name slack"
    } elseif {$value < 0} {
        lappend failed "$name slack [format %.1f $value] ps"
    }
}
# the recovery keeps release 3.0's flat setup slack where a floor is given
if {[info exists ::env(MIN_SETUP_PS)] && $::env(MIN_SETUP_PS) ne "" && [string is double -strict $setup]
        && $setup < $::env(MIN_SETUP_PS)} {
    lappend failed "setup slack [format %.1f $setup] ps under the floor of $::env(MIN_SETUP_PS) ps"
}
if {$final && $unannotated + $partially > 0} {
    lappend failed "$unannotated loaded nets without parasitics and $partially with some"
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set line [format "%s %-6s %-5s setup %8.1f ps (tns %.1f)  hold %8.1f ps (tns %.1f)  copies %d  unannotated %d, partly %d" \
    $verdict $mode $corner $setup $setup_tns $hold $hold_tns [llength $copies] $unannotated $partially]
puts $line
set file [open $report.summary w]
puts $file $line
close $file
if {[llength $failed]} {
    puts "flat timing $mode $corner: [join $failed {, }]"
    exit 1
}
