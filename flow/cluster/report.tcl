set report $results/$stage.timing.rpt

report_design_area
report_cell_usage

# the low address bits of the axi ports drive nothing; once the port
# budgets refer to a register's clock pin the timer lists such inputs as
# unconstrained ends, though they start no path, so they alone are let pass
check_setup -verbose > $results/$stage.constraints.rpt
set file [open $results/$stage.constraints.rpt]
set gaps {}
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
    lappend gaps $name
}
close $file
if {[llength $gaps]} {
    error "$stage: the constraints leave gaps at [llength $gaps] pins, listed in $results/$stage.constraints.rpt"
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {input_pins slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -fields {input_pins slew cap fanout} -digits 1 >> $report

pnr_hook report
