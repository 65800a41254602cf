# functional mode of the 1.0 GHz grade; the 850 MHz grade's file differs
# only in the period and the north edge's split
source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1000 [get_ports core_clk]
source constraints/mps_partition_clock.sdc

set outside [at_mean_arrival core_clk]

# records, south edge: the top's 470 ps and about 30 ps of its port buffer
# and wire, which do not shrink with the period
set records [get_ports {rec0_* rec1_*}]
set_input_delay {*}$outside -max 500 $records
set_input_delay {*}$outside -min 0 $records

# events, configuration, reset and test, north edge: the boundary splits
# the cycle as at 850 MHz, 500 ps outside and 465 inside (Implementation
# plan, Release 3.0, Clocks and budgets)
set north_inputs [get_ports {evt_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] core_rst_n scan_en test_mode scan_in[*] mbist_start}]
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
