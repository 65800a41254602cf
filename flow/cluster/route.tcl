set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/cluster/clock_tree.tcl

# clock trunks stay on the layers that the tree was priced on
set_routing_layers -clock M5-M6

# 15% of every layer is held back for the detailed router; over the
# partitions the top has M7 alone, so the global route must end without
# overflow, or the congestion report names the gcells
set_global_routing_layer_adjustment M2-M7 0.15
file delete -force $results/route.congestion.rpt $results/route.incremental.rpt

global_route -congestion_iterations 100 -congestion_report_file $results/route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, then route the touched nets again
set hold_margin 6
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/route.incremental.rpt

global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_groups global

detailed_route -output_drc $results/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# no antenna repair: the kit's LEF has no antenna rules and no diode cell

report_design_area
report_cell_usage
save_stage
