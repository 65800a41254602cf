set_thread_count $::env(THREADS)
read_db $::env(INPUT)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

# the port driver would count into every arc of the model, so the driving
# cells of the constraints are left out
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(LIBRARY) $::env(VIEW).tmp
file rename -force $::env(VIEW).tmp $::env(VIEW)
