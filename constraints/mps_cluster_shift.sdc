source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 10000 [get_ports core_clk]
source constraints/mps_cluster_clock.sdc

# scan enable is held high for the whole shift, so the functional capture
# paths are not timed here
set_case_analysis 1 [get_ports scan_en]
# test mode feeds the axi domain from core_clk through the test clock mux
# and bypasses the reset synchronizers, so shift has one clock
set_case_analysis 1 [get_ports test_mode]
# axi_clk reaches only the unselected input of the test clock mux
set_case_analysis 0 [get_ports axi_clk]

set core [at_mean_arrival core_clk]

# scan chains; the partitions take 5 ns of each shift cycle at their pins
set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# records from the cores, south edge
set records [get_ports core*_rec*]
set_input_delay {*}$core -max 470 $records
set_input_delay {*}$core -min 0 $records

# event stream and spill link to the mesh stop, north edge
set north_outputs [get_ports {evt_* spill_valid spill_data[*] spill_last spill_addr[*] spill_link_reset}]
set_output_delay {*}$core -max 590 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
set_input_delay {*}$core -max 590 [get_ports spill_credit]
set_input_delay {*}$core -min 0 [get_ports spill_credit]

# axi4-lite, west edge, on core_clk behind the test clock mux
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$core -max 1060 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 1060 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# memory test, west edge
set_input_delay {*}$core -max 200 [get_ports mbist_start]
set_input_delay {*}$core -min 0 [get_ports mbist_start]
set_output_delay {*}$core -max 200 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# resets, west edge
set resets [get_ports {core_rst_n axi_rst_n}]
# taken at the clock's edge itself, since the max_delay below ignores
# clock latency and an arrival referred to the registers' clock would be
# counted against it
set_input_delay -clock core_clk 0 $resets
# the resets are asynchronous and, with the synchronizers bypassed, reach
# the logic straight; their paths are bounded to one functional period of
# the 1.0 GHz grade, which serves both grades
set_max_delay -ignore_clock_latency 1000 -from $resets
# an asynchronous reset has no hold relation to the clock
set_false_path -hold -from $resets
# the bypassed resets also gate the axi ready outputs, but the tester holds
# both resets through the shift and samples no axi output
set_false_path -from $resets -to [get_ports {axi_awready axi_wready axi_arready}]
