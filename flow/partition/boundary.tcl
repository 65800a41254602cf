# worst setup slack at each partition pin over the four copies, from flat
# timing of the routed cluster at the slow corner
set stage boundary
set results [file dirname $::env(BOUNDARY)]
source $::env(PNR_HOOKS)
pnr_hook setup

source scripts/read_levels.tcl

set table [open $::env(BOUNDARY) w]
puts $table "port\tdirection\tslack_ps\tcopy"
set ports 0
set pin_slacks {}
set first [lindex $copies 0]
foreach pin [get_pins $first/*] {
    set port [string range [get_full_name $pin] [string length $first/] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set worst ""
    set where ""
    foreach copy $copies {
        set slack [get_property [sta::find_pin $copy/$port] slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        lappend pin_slacks [format "%s/%s\t%.3f" $copy $port $slack]
        if {![string is double -strict $slack]} {
            error "boundary: unread slack '$slack' at $copy/$port"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where $copy
        }
    }
    if {$worst eq ""} {
        puts $table "$port\t$direction\tINF\t-"
    } else {
        puts $table [format "%s\t%s\t%.3f\t%s" $port $direction $worst $where]
    }
    incr ports
}
close $table
set out [open $::env(PIN_SLACKS) w]
puts $out [join $pin_slacks \n]
close $out
if {$ports == 0} {
    error "boundary: no pins on $first"
}
puts "boundary: $ports pins of [llength $copies] copies, worst setup slack [format %.1f [worst_slack -max]] ps"
