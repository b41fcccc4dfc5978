source $::env(RULES_DIR)/rules_padding.tcl
source $::env(ENGINE_DIR)/clock_balance.tcl
source $::env(ENGINE_DIR)/antenna_cells.tcl

balance_targets

# constraints against the built tree, with the port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)

balance_fanout clk 8

# every clock net estimated as a clock wire from here on, the hand-built trunk too. a second pass after
# legalization takes up what moving the chains of buffers apart has added.
foreach net [sta::find_all_clk_nets] {
  $net setSigType CLOCK
}
set_propagated_clock [all_clocks]
# clock wires estimated as Metal4, where the trunk rule routes every net that passes the clock on. with the
# platform's clock wire (about four times Metal4's resistance), the balancing chains' sg13g2_buf_1 cells
# that drive long nets read up to 0.1 ns slower than extracted, so the AXI registers, behind two of them,
# came out 0.34 ns earlier than their target and 0.2 ns ahead of the other registers (engine-route-8)
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
balance_tree clk
detailed_placement
estimate_parasitics -placement
balance_tree clk
detailed_placement

# the trunk rule on every net whose loads all pass the clock on
source $::env(RULES_DIR)/rules_trunk_ndr.tcl
set rule [[ord::get_db_block] findNonDefaultRule $::trunk_ndr_name]
set trunk [balance_trunk_nets clk]
foreach net $trunk {
  $net setNonDefaultRule $rule
}
utl::report "[llength $trunk] clock nets on $::trunk_ndr_name"

# setup and hold repair
estimate_parasitics -placement
repair_timing_helper

# trunk cells clear of the supply stacks, then antenna cells at the partitions' edges, then legalization
trunk_cells_clear_of_stacks
antenna_cells
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
balance_report clk
report_tns
report_wns
report_worst_slack -min
