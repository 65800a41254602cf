set ::clock_tree_built 1
source flow/common/corners.tcl

# in shift the axi registers run on core_clk behind the test clock mux,
# 30 to 40 ps after the core registers that the port budgets refer to, so
# the axi inputs' hold there is shorter than in func, where both ends are
# on axi_clk; this session reads the shift constraints alone and repairs
# hold before the route stage repairs func
estimate_parasitics -placement
report_worst_slack -min -digits 1

# routing took up to 15 ps from the axi inputs' hold at FF against the
# estimate here (a top run read -4.5 ps where this stage had left +10), so
# they are repaired against an input delay 10 ps earlier than the
# constraints' own; the scan hops keep the common margin
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}[at_mean_arrival core_clk] -min -10 $axi_inputs
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
save_stage
