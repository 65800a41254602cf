set top $::env(DESIGN)
set results $::env(RESULTS)

set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# no flop without a scan twin, and no scan flop before the scan swap
set_dont_use $::env(DONT_USE_CELLS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written, so that the rtl check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the product's defines, the bank count among them
set rtl_options {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend rtl_options -define $define
    }
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the stages guide the equivalence check and leave the netlist as it is
file delete -force $results/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

report_results
report_cell_usage
write_netlist $results/synth.v
