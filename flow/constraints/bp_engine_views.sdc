# clock
# the timing views carry only the top's own delays. Drivers, loads, budgets, uncertainty and derates are
# the chip's, and write_timing_model would count a driving cell into every arc.
# axi_clk is left undeclared, so clk reaches the AXI registers through their clock gate. write_timing_model
# drops every arc of a clock that is defined inside the block, which would leave the AXI ports untimed.
create_clock -name clk -period 8.6806 [get_ports clk]

# functional mode holds the scan controls and the chain inputs low
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_in[*]}]
