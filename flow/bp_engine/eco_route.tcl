source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# released state
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

# routed netlist for the plan
set dump [open $results/6_0_eco_database.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $dump [join [list I [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax] [$inst getOrient] [$inst getPlacementStatus]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $dump [join [list P [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump [join [list B [$bterm getName] [$bterm getIoType] [expr { $net eq "NULL" ? "" : [$net getName] }]] \t]
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  puts $dump [join [list N [$net getName] [$net getSigType] [expr { $rule eq "NULL" ? "" : [$rule getName] }]] \t]
}
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
puts $dump [join [list C [$core xMin] [$core yMin] [$core xMax] [$core yMax] [[$row getSite] getHeight] \
  [[$row getSite] getWidth]] \t]
close $dump

# the change, from the two syntheses and the routed netlist
set start [clock seconds]
exec $::env(ECO_PYTHON) $::env(ENGINE_DIR)/eco_plan.py --base $::env(ECO_BASE_SYNTH) --eco $::env(ECO_SYNTH) \
  --liberty {*}$::env(TYP_LIB_FILES) --database $results/6_0_eco_database.txt \
  --plan $results/6_0_eco_plan.json --tcl $results/6_0_eco_plan.tcl --report $reports/6_0_eco_changes.txt \
  >@stdout 2>@stderr
source $results/6_0_eco_plan.tcl
utl::report "plan: [expr { [clock seconds] - $start }] s, [llength $::eco_remove] cells to remove,\
  [llength $::eco_cells] cone cells, [llength $::eco_registers] registers, [llength $::eco_ties] tie cells to add"

# routing rules and padding of the released route
source $::env(ENGINE_DIR)/pre_route.tcl
source $::env(ENGINE_DIR)/antenna_cells.tcl

# the incremental global router rips up the nets whose pins change from here on
remove_fillers
global_route -start_incremental

# edits
proc eco_net { kind name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $kind eq "db" } {
    if { $net eq "NULL" } {
      utl::error FLW 935 "released net $name not found"
    }
    return $net
  }
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    lappend ::eco_new_nets $name
  } elseif { $name ni $::eco_new_nets } {
    utl::error FLW 936 "new net $name already exists in the released database"
  }
  return $net
}

proc eco_add { name master x y pins } {
  set block [ord::get_db_block]
  if { [$block findInst $name] ne "NULL" } {
    utl::error FLW 937 "instance $name already exists"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    lassign $pin pin_name kind net_name
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" } {
      utl::error FLW 938 "$master has no pin $pin_name"
    }
    $iterm connect [eco_net $kind $net_name]
  }
  lappend ::eco_added $name
  return $inst
}

set ::eco_new_nets {}
set ::eco_added {}
foreach group {cells registers ties} {
  foreach cell [set ::eco_$group] {
    eco_add {*}$cell
  }
}
foreach endpoint $::eco_endpoints {
  lassign $endpoint inst_name pin kind net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $kind $net_name]
}
lassign $::eco_scan after before scan_net
set iterm [[$block findInst $before] findITerm SCD]
$iterm disconnect
$iterm connect [eco_net new $scan_net]
foreach name $::eco_remove {
  odb::dbInst_destroy [$block findInst $name]
}
set destroyed {}
foreach name $::eco_touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    lappend destroyed $name
  }
}

# diodes beside the new gates that a partition drives, as at global route
set ::antenna_master sg13g2_antennanp
set ::antenna_count 0
set diodes 0
foreach name $::eco_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "bp_slice" } {
        incr diodes [antenna_add $iterm]
      }
    }
  }
}
global_connect
utl::report "edits: [llength $::eco_added] cells added, [llength $::eco_remove] removed, [llength $destroyed] nets\
  removed, [llength $::eco_new_nets] nets added, $diodes diodes"

# legalize the new cells in free sites, every released cell held where it is
proc eco_legalize { } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
eco_legalize

# extraction of the released nets, at sign-off's scale per corner; the new and changed nets are estimated
set changed [lsort -unique [concat $::eco_touched $::eco_new_nets]]
set list [open $results/6_0_eco_changed_nets.txt w]
puts $list [join $changed \n]
close $list
set list [open $results/6_0_eco_removed_cells.txt w]
puts $list [join $::eco_remove \n]
close $list
estimate_parasitics -placement
foreach corner $::env(CORNERS) scale {1.12 0.88} {
  exec $::env(ECO_PYTHON) $::env(ENGINE_DIR)/eco_spef.py --spef $::env(ECO_START_SPEF) \
    --nets $results/6_0_eco_changed_nets.txt --cells $results/6_0_eco_removed_cells.txt --scale $scale \
    --out $results/6_0_eco_$corner.spef >@stdout
  read_spef -corner $corner $results/6_0_eco_$corner.spef
}
set_propagated_clock [all_clocks]

# repair works on the new nets only. a released cell is held unless it has a pin on a new net, where repair may
# insert a buffer before it: the resizer refuses to buffer a net with a held load (RSZ-3006).
set held_nets 0
foreach net [$block getNets] {
  if { [dict exists $released_nets [$net getName]] } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_insts 0
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![dict exists $released_nets [$net getName]] } {
      set free 1
    }
  }
  if { !$free } {
    $inst setDoNotTouch 1
    incr held_insts
  }
}
utl::report "held for the repair: $held_insts cells, $held_nets nets"

proc eco_slack { corner delay } {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
    lappend slacks [get_property $path slack]
  }
  if { ![llength $slacks] } {
    return "none"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}
proc eco_timing { label } {
  set text "$label:"
  foreach corner $::env(CORNERS) {
    append text " $corner setup [eco_slack $corner max] ns, hold [eco_slack $corner min] ns;"
  }
  unset_case_analysis [get_ports test_mode]
  append text " slew violators [sta::max_slew_violation_count], capacitance violators\
    [sta::max_capacitance_violation_count]"
  set_case_analysis 0 [get_ports test_mode]
  utl::report $text
}
proc eco_repair_design { } {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 12 -cap_margin 12 -verbose
  set_case_analysis 0 [get_ports test_mode]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
eco_timing "before the repair"
eco_repair_design
repair_timing -setup -setup_margin 0.03 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
eco_repair_design
eco_timing "after the repair"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repaired {}
set resized_released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    lappend repaired $name
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend repaired $name
    if { [dict exists $released $name] } {
      lappend resized_released $name
    }
  }
}
utl::report "repair: [llength $repaired] cells added or resized, released cells resized:\
  [llength $resized_released] [join $resized_released]"
eco_legalize

# nets to route again: every net whose pins changed, and the new ones
global_route -end_incremental -verbose -congestion_report_file $reports/congestion_eco_route.rpt
set changed_lookup {}
foreach name $changed {
  dict set changed_lookup $name 1
}
set rerouted {}
set stale {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $released_nets $name] || [dict exists $changed_lookup $name] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend stale $name
    }
    lappend rerouted $name
  } elseif { [$net getWire] eq "NULL" } {
    lappend rerouted $name
  }
}
utl::report "nets to route: [llength $rerouted], of which [llength $stale] still held their released wires"

# detailed routing with the trunk held as special wiring, as the released repair stage does
proc eco_detailed_route { } {
  set range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $range -clock $range
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  set_routing_layers -signal $range -clock [lindex $::trunk_ndr_layers 0]-[lindex $::trunk_ndr_layers end]
}
source $::env(RULES_DIR)/trunk_route.tcl
trunk_hold $results/6_0_eco_trunk_wires.tcl
eco_detailed_route
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  eco_detailed_route
  incr rounds
}
set violations [detailed_route_num_drvs]
trunk_release $results/6_0_eco_trunk_wires.tcl
set antennas [check_antennas -report_file $reports/6_0_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# released cells moved or removed, fill aside
set moved {}
set removed {}
dict for {name state} $released {
  if { [string match sg13g2_fill* [lindex $state 0]] } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend removed $name
  } elseif { [lrange $state 1 2] ne [$inst getLocation] } {
    lappend moved $name
  }
}

# added cells by kind
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $released $name] || [string match sg13g2_fill* $master] } {
    continue
  }
  if { $name in $::eco_added } {
    if { [string match eco_isolation_* $name] } {
      set kind isolation
    } elseif { [string match eco_clkbuf_* $name] } {
      set kind clock
    } elseif { [string match *_tie_* $name] } {
      set kind tie
    } elseif { [string match eco* $name] } {
      set kind cone
    } else {
      set kind register
    }
  } elseif { $master eq "sg13g2_antennanp" } {
    set kind diode
  } else {
    set kind repair
  }
  dict lappend kinds $kind $name
}
set summary [open $reports/6_0_eco_summary.txt w]
foreach kind {cone register tie isolation clock repair diode} {
  set names [expr { [dict exists $kinds $kind] ? [dict get $kinds $kind] : {} }]
  puts $summary "cells added, $kind: [llength $names]"
}
puts $summary "released cells removed: [llength $removed]"
puts $summary "released cells moved: [llength $moved] [join $moved]"
puts $summary "released cells resized: [llength $resized_released] [join $resized_released]"
puts $summary "nets routed again or new: [llength $rerouted]"
puts $summary "router violations: $violations, antenna repair rounds: $rounds, antenna violations left: $antennas"
dict for {kind names} $kinds {
  foreach name $names {
    puts $summary "added $kind $name [[[$block findInst $name] getMaster] getName]"
  }
}
close $summary
utl::report "released cells moved: [llength $moved], removed: [llength $removed], router violations: $violations,\
  antenna repair rounds: $rounds"
if { $antennas } {
  utl::warn FLW 939 "antenna violations left after $rounds rounds of repair, see 6_0_eco_antennas.log"
}
if { $violations > 0 } {
  utl::error FLW 947 "the ECO leaves $violations router violations"
}
if { ![design_is_routed -verbose] } {
  utl::error FLW 948 "the ECO leaves unrouted nets"
}

set list [open $reports/6_0_eco_nets_routed.txt w]
puts $list [join $rerouted \n]
close $list
set list [open $reports/6_0_eco_repair_cells.txt w]
puts $list [join $repaired \n]
close $list
orfs_write_db $results/6_1_fill.odb
