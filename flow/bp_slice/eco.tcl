# repair of the routed partition against its own extraction, in the density fill step
set ::eco_pre_route $::env(SLICE_DIR)/pre_route.tcl
set ::eco_case_ports {}
set ::eco_fill_cells $::env(ECO_FILL_CELLS)
source $::env(RULES_DIR)/eco_repair.tcl
