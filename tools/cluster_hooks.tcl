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
            # axi address bits that drive nothing count as untimed ends
            # once the port budgets refer to a clock pin, so the stages
            # behind the tree leave the check of timed ends to their own
            # report, which fails on any other unconstrained pin
            check_run -allow STA-9764
            # estimates take the kit's extraction rules, so that the trees
            # are balanced on the wires that sign-off extracts; the
            # platform's wire values are then read and set aside
            set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
            check_run -allow EST-0323
            switch $stage {
                cts {
                    check_run {placement power_grid clocked}
                }
                route - final {
                    check_run {placement power_grid clocked routed route_violations}
                }
                shift_hold {
                    # shift holds scan_en at 1 by case analysis, which
                    # reaches the partitions' timing views at their pins;
                    # the repair here is of the top's own paths
                    check_run -allow STA-3793
                    check_run {placement clocked}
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
