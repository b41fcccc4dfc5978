source $::env(ENGINE_DIR)/antenna_cells.tcl

# slew, capacitance, setup and hold repair on the routes, and diodes for the nets that it puts across the
# partitions' edges. the stock flow's repair here is off: its incremental routing crashed in the legalizer's
# callbacks and on a clock net with the trunk rule (GRT-0183), so the whole top is routed again after each
# round. repair straight after the stock antenna repair stopped with EST-0104, which an estimate from
# placement and a fresh route ahead of it cleared.
estimate_parasitics -placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# a tree buffer whose routed wire goes round a row-store macro to its registers is upsized where a clock pin
# there is slower than 0.2 ns at the slow corner, which is about 150 ps at the typical one
set upsized 0
foreach net [sta::find_all_clk_nets] {
  set driver "NULL"
  set slow 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > 0.2} {
      set slow 1
    }
  }
  if {$slow && $driver ne "NULL" && [[$driver getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8}} {
    replace_cell [sta::find_instance [$driver getName]] [lindex [get_lib_cells */sg13g2_buf_16] 0]
    incr upsized
  }
}
utl::report "clock buffers upsized for slew: $upsized"
estimate_parasitics -placement
estimate_parasitics -global_routing
# the flow's constraints hold test_mode at 0, which hides its net from the electrical repair, while sign-off
# judges its slew in every mode (29 clock-gate test-enable pins over the limit in engine-route-7). the case
# analysis is lifted for the electrical repair alone, so that setup and hold repair still time the core as
# before.
proc repair_design_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
}
repair_design_test_mode
repair_timing_helper
antenna_cells
global_connect
detailed_placement
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# a second round for what the new routes moved
estimate_parasitics -global_routing
repair_design_test_mode
repair_timing_helper
antenna_cells
global_connect
detailed_placement
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# antenna diodes with margin here, so that the repair after detailed routing has little left: there, its
# rerouting of a row-store clock net stopped with GRT-0183
repair_antennas -iterations 5 -ratio_margin 30

# a diode that lands on a rail bridge's supply via fails the legalizer's check of blocked layers. the diodes
# move to legal sites and the top is routed again, as in the rounds above.
if {[catch {check_placement} message]} {
  utl::report "placement after the antenna repair: $message"
  detailed_placement
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  check_placement -verbose
}
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# clock trunk routed alone on Metal4 and Metal5 in a session of its own, and put into this one (trunk_route.tcl)
source $::env(RULES_DIR)/trunk_route.tcl
trunk_route_apart
