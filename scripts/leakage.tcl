set level $::env(LEVEL)
set corner $::env(CORNER)

source scripts/read_levels.tcl

# leakage does not depend on activity or period; the sram views carry none
with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "leakage: no total in the power report of $level at $corner"
}
if {![string is double -strict $leakage]} {
    error "leakage: unread figure '$leakage' for $level at $corner"
}
puts [format "leakage %s %s %.6f mW" $level $corner [expr {$leakage * 1e3}]]
