proc pnr_hook {step} {
    global results stage
    switch $step {
        setup {
            set_effort normal
            # each corner reads the same typical sram views, which the
            # tool notes as a library read twice; the kit's fast RVT
            # library is a later release that groups a few XOR and XNOR
            # arcs otherwise than the slow one, and the groups that cannot
            # be paired are passed by (sign-off times each corner alone)
            check_run -allow {STA-1140 STA-1122}
            # reports that name no corner show the slow one; each stage
            # writes a report for every corner beside them
            check_run -allow STA-1556
            # the router holds no density rule of the technology LEF; fill
            # cells and the sign-off's decks see to density
            check_run -allow DRT-9890
            switch $stage {
                cts {
                    check_run {placement power_grid clocked timed}
                }
                route {
                    check_run {placement power_grid clocked timed routed route_violations}
                }
                final {
                    check_run {placement power_grid clocked timed routed route_violations}
                }
                default {
                    check_run {}
                }
            }
        }
        report {
            report_failing_paths -format tsv -max_count 20 -file $results/$stage.failing.tsv
        }
    }
}
