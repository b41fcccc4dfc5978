set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SKEW_ODB)
source $::env(ENGINE_DIR)/pre_route.tcl
source $::env(RULES_DIR)/trunk_route.tcl
source $::env(ENGINE_DIR)/clock_skew_pins.tcl
set block [ord::get_db_block]

# the chain cells taken out, and guides for every net from a global route of its own: the incremental global
# router did not take the joined nets up, as the trunk nets carry no guides after their detailed route. the
# detailed router routes again only the nets without a wire.
set joined [lmap name [skew_join $::env(SKEW_CELLS)] { $block findNet $name }]
foreach net $joined {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -verbose

# the joined nets alone on the trunk layers, the other trunk nets held as special wiring (trunk_route.tcl).
# the detailed router keeps the layer range of its first run in a session.
set held {}
foreach net [trunk_route_nets] {
  if { $net ni $joined } {
    lappend held $net
  }
}
trunk_hold $::env(RESULTS_DIR)/6_0_skew_held.tcl $held
set range [lindex $::trunk_ndr_layers 0]-[lindex $::trunk_ndr_layers end]
set_routing_layers -signal $range -clock $range
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_skew_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
trunk_release $::env(RESULTS_DIR)/6_0_skew_held.tcl
utl::report "joined trunk nets routed again: [llength $joined], router violations $violations"
if { $violations > 0 } {
  utl::error FLW 995 "the joined trunk nets have $violations router violations"
}
trunk_wires_write $joined $::env(SKEW_WIRES)
