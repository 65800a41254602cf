proc pnr_hook {step} {
    global results stage
    switch $step {
        setup {
            set_effort normal
            # a --no-guess run ends with these checks; before placement the
            # supplies are not whole yet, since tie cells still float
            if {$stage eq "place"} {
                check_run {placement power_grid clocked timed}
            } else {
                check_run {}
            }
        }
        report {
            report_failing_paths -format tsv -max_count 20 -file $results/$stage.failing.tsv
        }
    }
}
