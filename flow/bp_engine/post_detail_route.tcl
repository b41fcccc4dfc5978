# nets at the router's last violations routed again from nothing, with the trunk still held. the stubborn
# passes can end on a short that no later pass moves: a signal wire across a rail bridge's Metal2 stayed
# through 64 passes in a trial of the stream port buffers at their pins.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set block [ord::get_db_block]
  set nets {}
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set nets $name $net }
    }
  }
  close $report
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "router violations: $violations, nets routed again: [join [dict keys $nets] {, }]"
  detailed_route {*}$::all_args
  utl::report "router violations after routing them again: [detailed_route_num_drvs]"
}

# the trunk's own wires back in place of the special wiring that held them (trunk_route.tcl). this comes first:
# the legalizer's check of blocked layers fails every cell under the held trunk's via stacks (1,242 cells in
# the first run of this form, DPL-0033).
trunk_release $::env(RESULTS_DIR)/5_2_trunk_wires.tcl

# the antenna repair's diodes are placed without the legalizer's check of blocked layers, and one that lands on
# a supply via of a rail bridge fails that check at the fill stage (engine-route-5). such diodes move to legal
# sites, and the nets of every cell that moved are routed again, with the trunk held as before.
if {[catch {check_placement} message]} {
  utl::report "placement after the antenna repair: $message"
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  # the trunk cells stay where their wires reach them
  set locked {}
  foreach net [trunk_route_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::report "cells moved by the legalizer: $moved, their nets routed again"
  trunk_hold $::env(RESULTS_DIR)/5_2_trunk_wires_legal.tcl
  detailed_route {*}$::all_args
  trunk_release $::env(RESULTS_DIR)/5_2_trunk_wires_legal.tcl
}
