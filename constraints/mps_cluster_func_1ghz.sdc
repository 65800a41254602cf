# functional mode of the 1.0 GHz grade; the 850 MHz grade's file differs
# only in the periods and the reset bound, since the port budgets stay in
# picoseconds
source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
source constraints/mps_cluster_clock.sdc

# the two clock ports may stand 20 ps apart, which every path between the
# clocks must absorb on top of the usual uncertainty
set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 30 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 30 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# functional mode: the axi domain runs on axi_clk and the reset
# synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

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

# axi4-lite, west edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 1060 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1060 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan and memory test, west edge; the partitions' own test ports take
# 500 ps at this grade, so the top's leave the rest of the cycle to its wires
set test_inputs [get_ports {scan_en scan_in[*] mbist_start}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$core -max 200 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 200 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# resets, west edge; their input delay is taken at the clock's edge
# itself, since the max_delay below ignores clock latency and an arrival
# referred to the registers' clock would be counted against it
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# both resets are asynchronous and enter through synchronizers, so their
# paths are bounded to one core clock period instead of timed to a clock
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n axi_rst_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
