set design $::env(DESIGN)
set results $::env(RESULTS)
set stage $::env(STAGE)

set_thread_count $::env(THREADS)

if {[string match *.odb $::env(INPUT)]} {
    read_db $::env(INPUT)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
if {![string match *.odb $::env(INPUT)]} {
    read_verilog $::env(INPUT)
    link_design $design
}

read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE_CELLS)
if {[string match *.odb $::env(INPUT)]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

source $::env(PNR_HOOKS)
pnr_hook setup

proc save_stage {} {
    global results stage
    write_db $results/$stage.odb.tmp
    write_def $results/$stage.def
    file rename -force $results/$stage.odb.tmp $results/$stage.odb
}
