# repair of a routed level against its own extraction, sourced by the level's eco.tcl after its settings:
# ::eco_pre_route (the level's routing hook) and ::eco_case_ports (ports held by case analysis in the flow's
# constraints that sign-off still judges electrically)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

source $::eco_pre_route

# extracted parasitics at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set_propagated_clock [all_clocks]
report_tns
report_wns
report_worst_slack -min
utl::report "slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"

# masters before the repair, to tell new and resized cells
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# a point inside a macro or partition goes just outside the nearest edge of its outline, since the legaliser
# otherwise carried a buffer placed there up to 550 um away from its loads
proc eco_free_point { x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 5]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    set moves {}
    foreach { distance to_x to_y } [list \
      [expr { $x - [$box xMin] }] [expr { [$box xMin] - $margin }] $y \
      [expr { [$box xMax] - $x }] [expr { [$box xMax] + $margin }] $y \
      [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $margin }] \
      [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $margin }]] {
      if { $to_x > [$core xMin] && $to_x < [$core xMax] && $to_y > [$core yMin] && $to_y < [$core yMax] } {
        lappend moves [list $distance $to_x $to_y]
      }
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the incremental global router rips up every net whose pins change from here on, and gives its wires'
# tracks back only if it destroys them itself. wires destroyed by the script stay blockages, so never do that.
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
    # a partition's or a macro's clock pin keeps its latency: a buffer of its own there cost hold in engine-eco-4
    if { [[[$iterm getInst] getMaster] isBlock] } {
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
  set location [eco_free_point [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
    [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set pins [lmap iterm $slow { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name clk_eco -net_name clk_eco_net]
  set output [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  $output setSigType CLOCK
  incr added
}
utl::report "clock buffers added for slew: $added"

# slew and capacitance on the extraction, with the sign-off corner's 12% more capacitance as margin. the
# extraction goes over an estimate from placement, so that the resizer estimates the nets that it makes or
# changes. without it the resizer saw them as bare pins and left a sg13g2_buf_1 driving 0.35 pF, and with the
# estimate read before the clock buffers, insert_buffer stopped with EST-0104.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
foreach port $::eco_case_ports {
  unset_case_analysis [get_ports $port]
}
set_max_capacitance 0.25 [current_design]
set_max_transition 2.0 [current_design]
repair_design -verbose

# a driver still over the tighter limits gets a buffer halfway to its loads, as the resizer's own buffering
# left some long wires whole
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
  set location [eco_free_point [expr { ($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2 }] \
    [expr { ($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2 }]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
    -buffer_name eco_midway -net_name eco_midway_net
  return 1
}
set drivers {}
foreach check {-max_capacitance -max_slew} {
  sta::with_output_to_variable violators { report_check_types $check -violators }
  foreach line [split $violators \n] {
    if { [regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      # the report names the pin over its limit, mostly a load: its net's driver gets the buffer
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" } {
        continue
      }
      if { ![$pin is_driver] } {
        set driver ""
        set iterator [[$pin net] pin_iterator]
        while { [$iterator has_next] } {
          set other [$iterator next]
          if { [$other is_driver] && ![$other is_top_level_port] } {
            set driver [get_full_name $other]
          }
        }
        $iterator finish
        set name $driver
      }
      if { $name ne "" && $name ni $drivers } {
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
foreach port $::eco_case_ports {
  set_case_analysis 0 [get_ports $port]
}

# hold on the extraction. a hold cell goes in at the driver and can take a long wire with it, so slew and
# capacitance are repaired once more after it (a hold cell at a row_data port drove 0.20 pF with a 1.28 ns
# slew in engine-eco-4)
repair_timing -setup_margin 0 -hold_margin 0.05 -verbose
foreach port $::eco_case_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -verbose
foreach port $::eco_case_ports {
  set_case_analysis 0 [get_ports $port]
}

# legalize the new and resized cells, and keep every other cell where it was routed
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

global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the detailed router takes the clock layer range for the clock nets' pin access too, and left 78 of them open
# on Metal1, so it runs with the signal range. the global router keeps the trunk's range, so that the antenna
# repair's reroutes leave the trunk on its layers.
proc eco_detailed_route { } {
  set range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $range -clock $range
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  set_routing_layers -signal $range -clock [lindex $::trunk_ndr_layers 0]-[lindex $::trunk_ndr_layers end]
}
eco_detailed_route
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  eco_detailed_route
  incr rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# routed and clean, or no database
set violations [detailed_route_num_drvs]
utl::report "router violations: $violations, antenna repair rounds: $rounds"
if { $antennas } {
  utl::warn FLW 987 "antenna violations left after $rounds rounds of repair, see 6_0_eco_antennas.log"
}
if { $violations > 0 } {
  utl::error FLW 985 "the repaired level has $violations router violations"
}
if { ![design_is_routed -verbose] } {
  utl::error FLW 986 "the repaired level has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the routed constraints unchanged, as the session's own hold the repair limits
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
