set design $::env(DESIGN)
set results $::env(RESULTS)
set stage $::env(STAGE)

set_thread_count $::env(THREADS)

source $::env(PNR_HOOKS)
pnr_hook setup

read_db $::env(INPUT)

# each corner gets its own cells; the srams have a typical view alone,
# which serves every corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

proc save_stage {} {
    global results stage
    write_db $results/$stage.odb.tmp
    write_def $results/$stage.def
    file rename -force $results/$stage.odb.tmp $results/$stage.odb
}

proc report_corners {} {
    global results stage
    foreach corner $::env(CORNERS) {
        set report $results/$stage.$corner.rpt
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {input_pins slew cap fanout} -digits 1 > $report
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {input_pins slew cap fanout} -digits 1 >> $report
    }
}
