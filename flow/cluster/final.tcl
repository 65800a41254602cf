set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/cluster/clock_tree.tcl

# the regions that held the merge input registers beside their partitions
# have served the placer, and OpenROAD's placement check stops on a
# database that still has them
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# fill every gap in the rows, each with fill of its own threshold voltage;
# taps stay where they are
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# the database and its DEF are written before extraction
write_verilog $results/$stage.v
save_stage

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_clock_groups final
source flow/cluster/report.tcl
report_corners
