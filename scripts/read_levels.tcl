# a final layout has its clock tree and extracted parasitics; a placed one
# is timed with ideal clocks on estimated parasitics, which leave some nets out
set final [dict get {final 1 placed 0} $::env(STAGE)]
set partition $::env(PARTITION)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# a cell without a view would cut its paths out of the timing
set unknown {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]]} {
        lappend unknown [get_property $inst ref_name]
    }
}
if {[llength $unknown]} {
    error "no timing view for [llength $unknown] cells: [lrange [lsort -unique $unknown] 0 9]"
}

set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
        lappend copies [get_full_name $cell]
    }
}
if {[llength $copies] != $::env(PARTITION_COPIES)} {
    error "$::env(TOP) holds [llength $copies] copies of $partition, not $::env(PARTITION_COPIES)"
}

proc read_parasitics {} {
    global copies
    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
        read_spef -path $copy $::env(PARTITION_SPEF)
    }
}

# the sdc asks for the mean clock arrival, so parasitics come first
read_parasitics
set ::clock_tree_built $final
read_sdc $::env(SDC)
if {$final} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the partition's own sdc gives its srams the typical-only derate, which
# the top's sdc does not reach once the partitions are read flat
if {[llength $copies]} {
    set partition_srams [get_lib_cells $::env(PARTITION_SRAMS)]
    set_timing_derate -early -cell_delay 0.90 $partition_srams
    set_timing_derate -late -cell_delay 1.10 $partition_srams
}

# a load set by the sdc reaches nets reduced earlier only once they are read again
read_parasitics
