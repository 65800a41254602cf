set ::clock_tree_built 1
source flow/common/corners.tcl

if {[info exists ::env(TIMING_VIEW)]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    write_timing_model -library_name ${design}_$::env(CORNERS) -cell_name $design $::env(TIMING_VIEW)
}

# every layer that the partition uses is blocked over the whole die, so
# the top routes over it on M7 alone and joins the M6 supply pins from there
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
