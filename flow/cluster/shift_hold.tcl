set ::clock_tree_built 1
source flow/common/corners.tcl

# in shift the axi registers run on core_clk behind the test clock mux,
# 30 to 40 ps after the core registers that the port budgets refer to, so
# the axi inputs' hold there is shorter than in func, where both ends are
# on axi_clk; this session reads the shift constraints alone and repairs
# hold before the route stage repairs func
estimate_parasitics -placement
report_worst_slack -min -digits 1

set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_stage
