set_thread_count $::env(NUM_CORES)
read_db $::env(TRUNK_ODB)

# placement padding
set_placement_padding -masters $::env(TRUNK_PADDED) -left 1 -right 1
set_placement_padding -masters sg13g2_antennanp -left 1 -right 1

# trunk routed alone
source $::env(RULES_DIR)/rules_trunk_ndr.tcl
source $::env(RULES_DIR)/trunk_route.tcl
trunk_route_alone $::env(TRUNK_WIRES) $::env(TRUNK_DIODES)
