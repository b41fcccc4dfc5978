# padding for the diodes that the router's antenna repair may add
source $::env(RULES_DIR)/rules_padding.tcl
set_placement_padding -masters sg13g2_antennanp -left 1 -right 1

# the trunk, routed at global route, held as special wiring while the rest is routed (trunk_route.tcl)
source $::env(RULES_DIR)/rules_trunk_ndr.tcl
source $::env(RULES_DIR)/trunk_route.tcl
trunk_hold $::env(RESULTS_DIR)/5_2_trunk_wires.tcl
