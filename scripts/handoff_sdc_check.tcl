foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# read with nothing else defined, as an integration tool would, and
# nothing defined by the reading either
set procs_before [info procs ::*]
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "handoff sdc check: FAIL, $::env(SDC) does not read alone: $message"
    exit 1
}
set defined [lmap name [info procs ::*] { if {$name in $procs_before} continue; set name }]
if {[llength $defined] || [namespace exists ::clock_arrival]} {
    puts "handoff sdc check: FAIL, $::env(SDC) defines procedures of its own: [join $defined {, }]"
    exit 1
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
proc worst {side args} {
    set end [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$args] 0]
    expr {$end eq "" ? "none" : [sta::time_sta_ui [$end slack]]}
}
set found [dict create setup [worst max] hold [worst min] \
    output_setup [worst max -to [all_outputs]] output_hold [worst min -to [all_outputs]]]

# the same slacks as the sign-off run found with its own constraints, to
# the rounding of its figures; the run's items keep outputs apart
package require json
set input [open $::env(REPORT)]
set report [json::json2dict [read $input]]
close $input
set items {}
foreach item [dict get $report checks slack items] {
    if {[regexp {^(-?[0-9.eE+-]+) ns} [dict get $item text] -> nanoseconds]} {
        dict set items [dict get $item name] [expr {$nanoseconds * 1e-9 / [sta::unit_scale time]}]
    }
}
set suffix $::env(MODE)/$::env(CORNER)
set expected [dict create \
    setup [expr {min([dict get $items setup/$suffix], [dict get $items output_setup/$suffix])}] \
    hold [expr {min([dict get $items hold/$suffix], [dict get $items output_hold/$suffix])}] \
    output_setup [dict get $items output_setup/$suffix] output_hold [dict get $items output_hold/$suffix]]
set faults {}
dict for {name value} $found {
    if {$value eq "none" || abs($value - [dict get $expected $name]) > $::env(TOLERANCE)} {
        lappend faults [format "%s %s against %.2f" $name $value [dict get $expected $name]]
    }
}
if {[llength $faults]} {
    puts "handoff sdc check: FAIL, $::env(SDC) times apart from the run ([join $faults {; }])"
    exit 1
}
set figures [join [lmap {name value} $found { format "%s %.2f" [string map {_ " "} $name] $value }] {, }]
puts "handoff sdc check: $::env(SDC) reads alone, clocks [join $clocks {, }], $figures as the run"
