# clock
set clk_period 8.6806
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# interface budgets
# scan_en and test_mode stay free here, so repair sees the functional and the shift paths in one pass
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {0.6 * $clk_period}]

# hold budget of the inputs
# the top's registers launch up to the top's skew share (0.35 ns) ahead of the partition's mean arrival, and the
# timing view carries the partition's clock latency without the top's derate, so inputs hold with that lead
set top_skew_share 0.35
set input_hold [expr {-$top_skew_share}]

# reset
set_input_delay {*}$outside -max $port_delay [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold [get_ports rst_n]

# scan controls
# they hold still through a whole mode, so here they get the full period. The mode SDCs fix them by case analysis.
set controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0.0 $controls
set_input_delay {*}$outside -min 0.0 $controls

# row-store reads
set rs_inputs [get_ports {rs_gnt rs_data[*]}]
set rs_outputs [get_ports {rs_req rs_bank[*] rs_addr[*]}]
set_input_delay {*}$outside -max $port_delay $rs_inputs
set_input_delay {*}$outside -min $input_hold $rs_inputs
set_output_delay {*}$outside -max $port_delay $rs_outputs
set_output_delay {*}$outside -min 0.0 $rs_outputs

# view handshake
set_input_delay {*}$outside -max $port_delay [get_ports view_valid]
set_input_delay {*}$outside -min $input_hold [get_ports view_valid]
set_output_delay {*}$outside -max $port_delay [get_ports view_fetched]
set_output_delay {*}$outside -min 0.0 [get_ports view_fetched]

# drain
set drain_outputs [get_ports {drain_valid drain_data[*] drain_last}]
set_input_delay {*}$outside -max $port_delay [get_ports drain_credit]
set_input_delay {*}$outside -min $input_hold [get_ports drain_credit]
set_output_delay {*}$outside -max $port_delay $drain_outputs
set_output_delay {*}$outside -min 0.0 $drain_outputs

# configuration and status
set cfg_inputs [get_ports {cfg_slice[*] cfg_shift[*]}]
set_input_delay {*}$outside -max $port_delay $cfg_inputs
set_input_delay {*}$outside -min $input_hold $cfg_inputs
set_output_delay {*}$outside -max $port_delay [get_ports {status[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {status[*]}]

# scan chains
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
