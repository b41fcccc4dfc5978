# repair of a routed level against its own extraction, the last stage before the final report. it runs in the
# density fill step's session, which has loaded 5_route.odb and copied it to 6_1_fill.odb, and it writes
# 6_1_fill.odb again. the level's hook sets ::eco_pre_route (the level's routing hook), ::eco_case_ports (ports
# held by case analysis in the flow's constraints that sign-off still judges electrically), ::eco_fill_cells
# and, where it is needed, ::eco_estimate_again.
set block [ord::get_db_block]
source $::eco_pre_route

# extraction of the routed level, in a session of its own. the extractor reorders the wires that it reads, and
# the detailed router then read wires to macro and port pins as non-orthogonal segments (DRT-1010)
set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/6_0_eco.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(RULES_DIR)/eco_extract.tcl \
  > $::env(LOG_DIR)/6_0_eco_extract.log 2>@1

# each corner reads the extraction as sign-off does: the kit's extraction rules are nominal only, and sign-off
# times the slow corner at 1.12 times the extracted capacitance and the fast corner at 0.88 times. read at the
# nominal capacitance, this stage saw the top's vox_ready path at +0.176 ns, and sign-off at -0.077 ns
# (engine-route-12).
set eco_cap_scale [dict create slow 1.12 fast 0.88]
proc eco_corner_spef { corner scale } {
  set in [open $::env(RESULTS_DIR)/6_0_eco.spef r]
  set out [open $::env(RESULTS_DIR)/6_0_eco_$corner.spef w]
  set scaled 0
  while { [gets $in line] >= 0 } {
    if { !$scaled && [regexp {^\*C_UNIT\s+1\s+PF$} $line] } {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if { !$scaled } {
    utl::error FLW 988 "no *C_UNIT 1 PF line in 6_0_eco.spef to scale for the $corner corner"
  }
  return $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

# the extraction goes over an estimate from placement, so that the resizer estimates the nets that it makes or
# changes. without it the resizer saw them as bare pins and left a sg13g2_buf_1 driving 0.35 pF.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  if { ![dict exists $eco_cap_scale $corner] } {
    utl::error FLW 989 "no capacitance scale for corner $corner"
  }
  read_spef -corner $corner [eco_corner_spef $corner [dict get $eco_cap_scale $corner]]
}
set_propagated_clock [all_clocks]

# the level goes on unchanged unless its extraction misses a sign-off limit or the hold margin. in its first
# form every repair rerouted the trunk nets, which moved clock arrivals by tens of picoseconds: on
# engine-route-10, 4 cells added or resized at the margins below took the top's hold at sign-off from +0.022 ns
# to -0.015 ns.
set ::eco_hold_margin 0.05
set ::eco_setup_margin 0.03
foreach port $::eco_case_ports {
  unset_case_analysis [get_ports $port]
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
foreach port $::eco_case_ports {
  set_case_analysis 0 [get_ports $port]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::report "before the repair: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
  slew violators $slew, capacitance violators $capacitance"
if { $setup >= 0 && $hold >= $::eco_hold_margin && $slew == 0 && $capacitance == 0 } {
  utl::report "no sign-off limit or hold margin missed on the extraction, so the routed level goes on unchanged"
  return
}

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

# slew and capacitance against the Liberty limits, with 12% margin for the sign-off corner's extraction at
# maximum RC. the case analysis of the test ports is lifted, as sign-off judges their nets in every mode.
proc eco_repair_design { } {
  foreach port $::eco_case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin 12 -cap_margin 12 -verbose
  foreach port $::eco_case_ports {
    set_case_analysis 0 [get_ports $port]
  }
}
eco_repair_design

# a driver still over its limit gets a buffer halfway to its loads, as the resizer's own buffering left some
# long wires whole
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
foreach port $::eco_case_ports {
  unset_case_analysis [get_ports $port]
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
foreach port $::eco_case_ports {
  set_case_analysis 0 [get_ports $port]
}
set buffered 0
foreach name $drivers {
  incr buffered [eco_midway $name]
}
utl::report "drivers buffered halfway: $buffered of [llength $drivers]"

# setup, then hold with the margin that the levels keep at sign-off. a hold cell goes in at the driver and can
# take a long wire with it, so slew and capacitance are repaired once more after it (a hold cell at a row_data
# port drove 0.20 pF with a 1.28 ns slew in engine-eco-4)
# the nets that the repair makes are estimated from placement until they are routed, so setup aims a little
# past zero
repair_timing -setup -setup_margin $::eco_setup_margin -verbose

# hold cells at the registers
# the resizer puts its hold cell on the first driver of the path, for a stream input the port, and so halfway
# along the 1.5 mm wire to the skid registers. there the cell cost about 1.9 ns of setup at the slow corner and
# was taken out again, after which the port net was read at its placement estimate, twice its extracted
# capacitance, and hold looked met (engine-route-13: five endpoints under the margin, sign-off +0.004 ns). so
# each endpoint under the margin gets the smallest delay cell that covers its miss, beside its register. a cell
# is judged by the extraction's slack plus its own delay, or by the slack timed after it if that is less, since
# the net that feeds it is read at its estimate once its loads change.
set ::eco_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc eco_hold_cell { pin hold setup } {
  set register [sta::sta_to_db_inst [$pin instance]]
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell [lindex $::eco_hold_cells 0] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold -net_name eco_hold_net
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if { [get_property $other direction] eq "output" } {
      set cell [$other instance]
    }
  }
  set name [get_full_name $cell]
  set chosen ""
  foreach master $::eco_hold_cells {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set arc [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
    set slow [expr { max([get_property $arc delay_max_rise], [get_property $arc delay_max_fall]) }]
    if { $setup - $slow < $::eco_setup_margin } {
      break
    }
    set chosen $master
    set fast [expr { min([get_property $arc delay_min_rise], [get_property $arc delay_min_fall]) }]
    set after [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    if { min($hold + $fast, $after) >= $::eco_hold_margin } {
      break
    }
  }
  if { $chosen eq "" } {
    remove_buffers [list $cell]
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
  utl::report "$chosen before [get_full_name $pin]: hold [format %.3f $hold] ns plus [format %.3f $fast] ns\
    (timed [format %.3f $after] ns), setup [format %.3f $setup] ns"
  return 1
}

# the second search frees the paths of the first, so the endpoints are read out before it
set misses {}
set ends [find_timing_paths -path_delay min -slack_max $::eco_hold_margin -group_path_count 100000 \
  -endpoint_path_count 1]
foreach end $ends {
  set pin [get_property $end endpoint]
  if { ![$pin is_top_level_port] && [$end check_role] eq "hold" } {
    lappend misses [list $pin [get_property $end slack]]
  }
}
set held 0
foreach miss $misses {
  lassign $miss pin hold
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  incr held [eco_hold_cell $pin $hold $setup]
}
utl::report "hold cells beside the registers: $held of [llength $misses]"

repair_timing -hold -hold_margin $::eco_hold_margin -verbose

# the resizer reads the nets that changed since the incremental global route began from their global routes,
# and at the top a net whose driver pin spans two routing cells stopped this repair (RSZ-0074, found route to 1
# pins, expected 2, engine-route-17). a level that sets ::eco_estimate_again gets placement estimates under the
# extraction again first. the nets split by hold cells keep their extracted wire without the moved pin, which
# the SPEF reader names (STA-1651).
if { [info exists ::eco_estimate_again] && $::eco_estimate_again } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
  }
}
eco_repair_design

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $name
  }
}
utl::report "cells added or resized by the repair: [llength $changed]"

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
if { [llength $changed] } {
  detailed_placement
}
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
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  set_routing_layers -signal $range -clock [lindex $::trunk_ndr_layers 0]-[lindex $::trunk_ndr_layers end]
}

# the trunk nets, routed on their own layers at global route, are held as special wiring while the changed
# nets are routed (trunk_route.tcl): the detailed router reads a routed net with a non-default rule back at the
# default width and wrote it back in pieces (39 trunk nets open at sign-off's LVS in the first run of this
# stage), and with every layer open it takes trunk nets off their layers. the cells that the repair left
# unchanged, the trunk cells among them, were locked above.
set rounds 0
if { [llength $changed] } {
  source $::env(RULES_DIR)/trunk_route.tcl
  trunk_hold $::env(RESULTS_DIR)/6_0_eco_trunk_wires.tcl
  eco_detailed_route
  while { [check_antennas] && $rounds < 3 } {
    repair_antennas
    eco_detailed_route
    incr rounds
  }
  set violations [detailed_route_num_drvs]
  trunk_release $::env(RESULTS_DIR)/6_0_eco_trunk_wires.tcl
} else {
  utl::report "nothing to route again"
  set violations 0
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]

filler_placement $::eco_fill_cells
global_connect
check_placement -verbose

# routed and clean, or no database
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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
