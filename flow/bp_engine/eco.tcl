# repair of the routed top against its own extraction, in the density fill step. the repairs at global route
# read estimated parasitics, and the antenna repair after them reroutes long nets again, so a few slew,
# capacitance and hold misses are only seen once the top is extracted.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)
set ::eco_pre_route $::env(ENGINE_DIR)/pre_route.tcl

# the scan chains' test mode is held at 0 in the flow's constraints, and sign-off still judges its wires
set ::eco_case_ports test_mode
set ::eco_fill_cells $::env(ECO_FILL_CELLS)
source $::env(RULES_DIR)/eco_repair.tcl
