# the top's registers rebalanced on the routed top's own extraction, before the repair. the tree stage balances
# on placement estimates, and in engine-route-15 the registers behind some of its chains came out up to 0.3 ns
# later than the rest (skew 0.408 ns at the slow corner against the top's 0.35 ns). a chain cell whose
# registers are all late is taken out: its two trunk nets become one, their routed wires joined by a Metal1
# strap inside the cell's outline, so that no trunk net is routed again.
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
    lappend removed [$block findInst $name]
  }
}
close $names

# each cell out: its output net's load joins the input net, and the input net's wire takes the output net's
# wire and a Metal1 strap between the two pin access points. the wire is written op for op as the trunk hold
# writes it, with the output net's junctions numbered apart.
set wires_file $::env(RESULTS_DIR)/6_0_skew_wires.tcl
foreach inst $removed {
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set input_ops [trunk_hold_ops $input]
  set output_ops [trunk_hold_ops $output]
  lassign [skew_access $input_ops [$inst findITerm A]] x1 y1
  lassign [skew_access $output_ops [$inst findITerm X]] x2 y2
  set type [lindex [lsearch -inline -index 0 $input_ops PATH] 1]
  set ops $input_ops
  foreach op $output_ops {
    switch -- [lindex $op 0] {
      POINT - POINT_EXT - VIA - TECH_VIA { lset op 1 out[lindex $op 1] }
      JUNCTION - SHORT - VWIRE { lset op 2 out[lindex $op 2] }
    }
    lappend ops $op
  }
  lappend ops [list PATH $type Metal1 -] [list POINT strap1 $x1 $y1]
  if { $x1 != $x2 } {
    lappend ops [list POINT strap2 $x2 $y1]
  }
  if { $y1 != $y2 } {
    lappend ops [list POINT strap3 $x2 $y2]
  }
  foreach load [skew_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
  odb::dbWire_destroy [$input getWire]
  odb::dbInst_destroy $inst
  set wires [open $wires_file w]
  puts $wires [list [$input getName] $ops]
  close $wires
  trunk_wires_load $wires_file "joined over the removed $name"
}
check_placement -verbose
set ::clock_skew_changed [llength $removed]

