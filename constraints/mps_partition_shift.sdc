source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 10000 [get_ports core_clk]
source constraints/mps_partition_clock.sdc

# scan enable is held high for the whole shift, so the functional capture paths are not timed here
set_case_analysis 1 [get_ports scan_en]
# test mode is high during every test operation
set_case_analysis 1 [get_ports test_mode]

set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# records, south edge
set records [get_ports {rec0_* rec1_*}]
set_input_delay {*}$outside -max 500 $records
set_input_delay {*}$outside -min 0 $records

# events, configuration and reset, north edge
set north_inputs [get_ports {evt_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] core_rst_n mbist_start}]
set_input_delay {*}$outside -max 590 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

set north_outputs [get_ports {evt_valid evt_table evt_pc[*] evt_page[*] evt_count[*] evt_detail[*] evt_wait[*] cfg_resp_valid cfg_rdata[*] mbist_done mbist_fail}]
set_output_delay {*}$outside -max 590 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
