# the trunk's own wires back in place of the special wiring that held them (trunk_route.tcl)
trunk_release $::env(RESULTS_DIR)/5_2_trunk_wires.tcl
