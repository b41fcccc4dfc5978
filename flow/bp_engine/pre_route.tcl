source $::env(RULES_DIR)/rules_padding.tcl
source $::env(RULES_DIR)/rules_trunk_ndr.tcl

# the antenna repair's diodes are padded too, or one legalized against a padded flop breaks its padding
set_placement_padding -masters sg13g2_antennanp -left 1 -right 1

# the stock antenna repair after global routing is left to the hook after it, which repairs with margin and
# legalizes the diodes. the stock repair's diodes can land on a rail bridge's supply via, and its own placement
# check then stops the stage (DPL-0033 on two diodes in engine-route-14).
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

# layer adjustments
# Metal2 and Metal3 carry the pin access and most of the wire, and crowding them slows the detailed router
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Metal5 estimated at its extracted capacitance. the platform's 0.086 fF/um comes from sparse blocks, and the
# buses in the channels between the partitions extracted at about 0.20 fF/um (least-squares fit over the
# routed top's nets), so repair left 0.5 pF on port buffers that the estimate put at 0.14 pF
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.0E-04

# clock trunk and upper tree on Metal4 and Metal5, as their rule was assigned after the tree
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $::trunk_ndr_name} { lappend trunk [$net getName] }
}
trunk_ndr_assign $trunk
