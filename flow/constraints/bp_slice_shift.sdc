# clock
set clk_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan shift mode
# the tester holds the scan enable high for the whole shift, so only the chain paths are timed
set_case_analysis 1 [get_ports scan_en]
# test_mode opens every clock gate and takes the internal resets from rst_n
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay 20.0

# scan chains
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports at the tester's budget
# the top's registers drive the inputs in shift too, so they hold with the top's skew share as in functional mode
set top_skew_share 0.35
set input_hold [expr {-$top_skew_share}]
set functional_inputs [get_ports {rst_n rs_gnt rs_data[*] view_valid drain_credit cfg_slice[*] cfg_shift[*]}]
set functional_outputs [get_ports {rs_req rs_bank[*] rs_addr[*] view_fetched drain_valid drain_data[*] drain_last status[*]}]
set_input_delay {*}$outside -max $port_delay $functional_inputs
set_input_delay {*}$outside -min $input_hold $functional_inputs
set_output_delay {*}$outside -max $port_delay $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
