# repair of the routed top against its own extraction, as the last stage before the final report. the
# repairs at global route read estimated parasitics, and the antenna repair after them reroutes long nets
# again, so a few slew, capacitance and hold misses are only seen once the top is extracted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

source $::env(ENGINE_DIR)/pre_route.tcl

# extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set_propagated_clock [all_clocks]
report_tns
report_wns
report_worst_slack -min

# pins and places of every net, to find the nets that the repair touches
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# clock pins whose edge arrives slower than 0.2 ns at the slow corner, about the typical corner's 150 ps limit,
# get a buffer of their own beside them, fed from the same net
set added 0
foreach net [sta::find_all_clk_nets] {
  set slow {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin slew_max] > 0.2 } {
      lappend slow $iterm
    }
  }
  if { ![llength $slow] } {
    continue
  }
  set xs [lmap iterm $slow { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $slow { lindex [[$iterm getInst] getLocation] 1 }]
  set x [ord::dbu_to_microns [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]]
  set y [ord::dbu_to_microns [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set pins [lmap iterm $slow { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name clk_eco -net_name clk_eco_net]
  set output [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  $output setSigType CLOCK
  incr added
}
utl::report "clock buffers added for slew: $added"

# slew and capacitance on the extraction, with the sign-off corner's 12% more capacitance as margin. the
# chain inputs are held by case analysis in the flow's constraints, and sign-off still judges their wires.
unset_case_analysis [get_ports test_mode]
set_max_capacitance 0.25 [current_design]
set_max_transition 2.0 [current_design]
repair_design -verbose

# a driver still over the tighter limits gets a buffer halfway to its loads, as the resizer's own buffering
# left some wires of the AXI read mux round bank 3 whole
proc eco_midway { pin_name } {
  set block [ord::get_db_block]
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" || [$pin is_top_level_port] } {
    return 0
  }
  set inst [$block findInst [get_full_name [$pin instance]]]
  set net [[$inst findITerm [get_name [$pin port]]] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend xs [lindex [[$iterm getInst] getLocation] 0]
      lappend ys [lindex [[$iterm getInst] getLocation] 1]
    }
  }
  if { ![llength $loads] } {
    return 0
  }
  lassign [$inst getLocation] x y
  set x [expr { ($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2 }]
  set y [expr { ($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2 }]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_midway -net_name eco_midway_net
  return 1
}
set drivers {}
foreach check {-max_capacitance -max_slew} {
  sta::with_output_to_variable violators { report_check_types $check -violators }
  foreach line [split $violators \n] {
    if { [regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      set pin [sta::find_pin $name]
      if { $pin ne "NULL" && [$pin is_driver] && $name ni $drivers } {
        lappend drivers $name
      }
    }
  }
}
set buffered 0
foreach name $drivers {
  incr buffered [eco_midway $name]
}
utl::report "drivers buffered halfway: $buffered of [llength $drivers]"
set_case_analysis 0 [get_ports test_mode]

# hold on the extraction
repair_timing -setup_margin 0 -hold_margin 0.05 -verbose

# legalize what changed, and keep everything else where it was routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# rip up the nets whose pins were added, removed, resized or moved
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_signature $net] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::report "nets rerouted: $touched"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the detailed router takes the clock layer range for the clock nets' pin access too, and left 78 of them open
# on Metal1, so the range goes back to the signal layers once the global routes exist
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 986 "the repaired top has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
