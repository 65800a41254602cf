set report $results/$stage.timing.rpt

report_design_area
report_cell_usage

check_setup -verbose > $results/$stage.constraints.rpt
if {[file size $results/$stage.constraints.rpt] > 0} {
    error "$stage: the constraints leave gaps, listed in $results/$stage.constraints.rpt"
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {input_pins slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -fields {input_pins slew cap fanout} -digits 1 >> $report

pnr_hook report
