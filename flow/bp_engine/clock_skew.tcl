# the top's registers rebalanced on the routed top's own extraction, before the repair. the tree stage balances
# on placement estimates, and in engine-route-15 the registers behind some of its chains came out up to 0.3 ns
# later than the rest (skew 0.408 ns at the slow corner against the top's 0.35 ns). a chain cell whose
# registers are all late is taken out, and its two trunk nets become one.
source $::env(RULES_DIR)/rules_trunk_ndr.tcl
source $::env(RULES_DIR)/trunk_route.tcl
source $::env(ENGINE_DIR)/clock_skew_pins.tcl
set block [ord::get_db_block]

set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/6_0_skew.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(RULES_DIR)/eco_extract.tcl \
  > $::env(LOG_DIR)/6_0_skew_extract.log 2>@1

# the cells to take out chosen in a session of its own, on the extraction read at the slow corner
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(ENGINE_DIR)/clock_skew_select.tcl \
  > $::env(LOG_DIR)/6_0_skew_select.log 2>@1
foreach line [split [exec grep "^clock " $::env(LOG_DIR)/6_0_skew_select.log] \n] {
  utl::report $line
}
set removed {}
set names [open $::env(RESULTS_DIR)/6_0_skew_cells.txt r]
foreach name [split [string trim [read $names]] \n] {
  if { $name ne "" } {
    lappend removed $name
  }
}
close $names

# the joined nets are routed again on the trunk layers in a session of its own, which makes the same edits.
# a strap between a removed cell's two pins would leave a trunk wire below Metal4.
if { [llength $removed] } {
  set ::env(SKEW_ODB) $::env(RESULTS_DIR)/6_0_skew_in.odb
  set ::env(SKEW_CELLS) $removed
  set ::env(SKEW_WIRES) $::env(RESULTS_DIR)/6_0_skew_wires.tcl
  file delete -force $::env(SKEW_WIRES)
  write_db $::env(SKEW_ODB)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(ENGINE_DIR)/clock_skew_route.tcl \
    > $::env(LOG_DIR)/6_0_skew_route.log 2>@1
  file delete -force $::env(SKEW_ODB)
  foreach name [skew_join $removed] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  trunk_wires_load $::env(SKEW_WIRES) "joined over the removed chain cells, routed again"
  lassign [trunk_route_faults] faults
  if { $faults > 0 } {
    utl::error FLW 994 "the joined trunk nets have $faults nets off their layers"
  }
}
check_placement -verbose
set ::clock_skew_changed [llength $removed]

