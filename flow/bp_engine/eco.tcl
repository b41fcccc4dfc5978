# repair of the routed top against its own extraction, in the density fill step. the repairs at global route
# read estimated parasitics, and the antenna repair after them reroutes long nets again, so a few slew,
# capacitance and hold misses are only seen once the top is extracted.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)
set ::eco_pre_route $::env(ENGINE_DIR)/pre_route.tcl

# the scan chains' test mode is held at 0 in the flow's constraints, and sign-off still judges its wires
set ::eco_case_ports test_mode
set ::eco_fill_cells $::env(ECO_FILL_CELLS)
set ::eco_estimate_again 1

# the top's registers rebalanced first, so that the repair times the clock arrivals that sign-off reads
source $::env(ENGINE_DIR)/clock_skew.tcl

# the repair extracts 5_route.odb of the results folder that it is given, so after a rebalancing it gets a
# folder of its own whose 5_route.odb is the rebalanced top. the cells taken out leave their sites empty until
# after the repair: the repair stopped on the resizer's parasitics state (EST-0104) when fill cells connected
# to the supplies before it were removed again. the result is written back in either case, as the repair
# writes nothing when it finds nothing to repair.
set results $::env(RESULTS_DIR)
if { $::clock_skew_changed } {
  file mkdir $results/skew
  write_db $results/skew/5_route.odb
  set ::env(RESULTS_DIR) $results/skew
}
source $::env(RULES_DIR)/eco_repair.tcl
set ::env(RESULTS_DIR) $results
if { $::clock_skew_changed } {
  filler_placement $::eco_fill_cells
  global_connect
  orfs_write_db $results/6_1_fill.odb
}
