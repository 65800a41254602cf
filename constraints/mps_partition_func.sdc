# functional mode of the 850 MHz grade
source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1176.5 [get_ports core_clk]
source constraints/mps_partition_clock.sdc

set outside [at_mean_arrival core_clk]

# records, south edge
set records [get_ports {rec0_* rec1_*}]
set_input_delay {*}$outside -max 500 $records
set_input_delay {*}$outside -min 0 $records

# events, configuration, reset and test, north edge
set north_inputs [get_ports {evt_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] core_rst_n scan_en test_mode scan_in[*] mbist_start}]
set_input_delay {*}$outside -max 590 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set_output_delay {*}$outside -max 590 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
