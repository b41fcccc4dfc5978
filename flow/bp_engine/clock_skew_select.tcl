set_thread_count $::env(NUM_CORES)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(RULES_DIR)/rules_trunk_ndr.tcl
source $::env(RULES_DIR)/trunk_route.tcl
source $::env(ENGINE_DIR)/clock_skew_pins.tcl
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)

# the slow corner read as sign-off reads it, at 1.12 times the extracted capacitance
set in [open $::env(RESULTS_DIR)/6_0_skew.spef r]
set out [open $::env(RESULTS_DIR)/6_0_skew_slow.spef w]
while { [gets $in line] >= 0 } {
  if { [regexp {^\*C_UNIT\s+1\s+PF$} $line] } {
    set line "*C_UNIT 1.12 PF"
  }
  puts $out $line
}
close $in
close $out
read_spef -corner slow $::env(RESULTS_DIR)/6_0_skew_slow.spef
set_propagated_clock [all_clocks]

# arrivals are the tree's own, as the clock report reads them
unset_timing_derate
sta::worst_slack_cmd max

# latest rising edge at a pin at the slow corner, from its clock's edge
proc skew_latency { pin } {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] } {
        continue
      }
      set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

proc skew_pin { iterm } {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc skew_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc skew_trunk { net } {
  set rule [$net getNonDefaultRule]
  return [expr { $rule ne "NULL" && [$rule getName] eq $::trunk_ndr_name }]
}

# a chain cell can go when it buffers one routed trunk net into another with one load
proc skew_removable { inst } {
  if { ![string match clk_pad* [$inst getName]] } {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if { $input eq "NULL" || $output eq "NULL" || ![skew_trunk $input] || ![skew_trunk $output] } {
    return 0
  }
  return [expr { [llength [skew_loads $output]] == 1 && [$input getWire] ne "NULL" && [$output getWire] ne "NULL" }]
}

# the top's register clock pins of clk and axi_clk, clock gates and macros aside
set arrival {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1" } {
    continue
  }
  set latency [skew_latency $pin]
  if { $latency ne "" } {
    dict set arrival [$inst findITerm [get_name [$pin port]]] $latency
  }
}

# each register's removable chain cells up to the clock pin, and the delay that each adds
set chains {}
set cell_delay {}
set below {}
dict for {sink time} $arrival {
  set found {}
  set inst [skew_driver [$sink getNet]]
  while { $inst ne "NULL" } {
    set name [[$inst getMaster] getName]
    if { $name eq "sg13g2_slgcp_1" } {
      set input [$inst findITerm CLK]
    } elseif { [[lindex [get_lib_cells */$name] 0] is_buffer] } {
      set input [$inst findITerm A]
    } else {
      break
    }
    if { ![dict exists $cell_delay $inst] } {
      dict set cell_delay $inst ""
      if { [skew_removable $inst] } {
        set load [lindex [skew_loads [[$inst findITerm X] getNet]] 0]
        dict set cell_delay $inst [expr { [skew_latency [skew_pin $load]] - [skew_latency [skew_pin $input]] }]
      }
    }
    if { [dict get $cell_delay $inst] ne "" } {
      lappend found $inst
      dict lappend below $inst $sink
    }
    set inst [skew_driver [$input getNet]]
  }
  dict set chains $sink $found
}

# cells taken out one at a time, each on the latest register's way, while the spread is over the aim: of those
# whose registers would all stay later than the earliest register by the guard, the one that leaves the
# latest arrival earliest. a step may leave the latest arrival where it was, as the late registers can hang
# on two branches that each need a step.
set aim 0.25
set guard 0.02
set times [dict values $arrival]
utl::report [format "clock skew before: %d registers, %.3f to %.3f ns, spread %.3f ns" [dict size $arrival] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]]
set removed {}
while { [llength $removed] < 8 } {
  set ranked [lsort -real -stride 2 -index 1 $arrival]
  set earliest [lindex $ranked 1]
  lassign [lrange $ranked end-1 end] latest_sink latest
  if { $latest - $earliest <= $aim } {
    break
  }
  set best ""
  set best_latest [expr { $latest + 0.001 }]
  foreach inst [dict get $chains $latest_sink] {
    if { $inst in $removed } {
      continue
    }
    set delay [dict get $cell_delay $inst]
    set moved [dict get $below $inst]
    set trial $arrival
    foreach sink $moved {
      dict set trial $sink [expr { [dict get $arrival $sink] - $delay }]
    }
    if { [tcl::mathfunc::min {*}[lmap sink $moved { dict get $trial $sink }]] < $earliest + $guard } {
      continue
    }
    set trial_latest [tcl::mathfunc::max {*}[dict values $trial]]
    if { $trial_latest < $best_latest } {
      set best $inst
      set best_latest $trial_latest
      set best_arrival $trial
    }
  }
  if { $best eq "" } {
    break
  }
  lappend removed $best
  set arrival $best_arrival
  utl::report [format "clock chain cell %s (%s) out: %d registers %.3f ns earlier, latest %.3f ns" [$best getName] \
    [[$best getMaster] getName] [llength [dict get $below $best]] [dict get $cell_delay $best] $best_latest]
}
set times [dict values $arrival]
utl::report [format "clock skew expected: %.3f to %.3f ns, spread %.3f ns, %d chain cells out" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] [llength $removed]]

set names [open $::env(RESULTS_DIR)/6_0_skew_cells.txt w]
foreach inst $removed {
  puts $names [$inst getName]
}
close $names
