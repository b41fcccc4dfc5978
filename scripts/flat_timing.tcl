proc setting { name } {
  if { ![info exists ::env($name)] } {
    return ""
  }
  return [string trim $::env($name)]
}

proc stop { text } {
  puts "ERROR $text"
  puts "flat timing: cannot be judged"
  exit 2
}

proc read_parasitics { path { instance "" } } {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  if { $instance == "" } {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
  sta::set_path_divider /
}

# an output that drives nothing has no parasitics, so only drivers of loaded nets are judged
proc drives_load { pin } {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] == "wire" } {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc unannotated_drivers { } {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $annotation \n] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin == "NULL" } {
      set port [get_ports -quiet $name]
      set pin [expr { [llength $port] ? [sta::get_port_pin $port] : "NULL" }]
    }
    if { $pin == "NULL" || [drives_load $pin] } {
      lappend missing $name
    }
  }
  return $missing
}

# top SPEF first, then the partition's under each copy
proc read_all_parasitics { } {
  read_parasitics [setting FLAT_SPEF]
  foreach instance [setting FLAT_PARTITIONS] {
    read_parasitics [setting FLAT_PARTITION_SPEF] $instance
  }
}

set inputs [concat [setting FLAT_LIBS] [setting FLAT_NETLISTS] [setting FLAT_SPEF] [setting FLAT_PARTITION_SPEF] [setting FLAT_SDC]]
set missing 0
foreach path $inputs {
  if { ![file exists $path] } {
    puts "ERROR no file $path"
    incr missing
  }
}
if { $missing } {
  stop "$missing inputs of the flat run are missing"
}

foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design [setting FLAT_TOP]
read_all_parasitics
set unannotated [unannotated_drivers]
if { [llength $unannotated] } {
  foreach name [lrange $unannotated 0 19] {
    puts "  $name"
  }
  stop "[llength $unannotated] drivers of loaded nets have no or partial parasitics"
}

# the mode's constraints on propagated clocks, as the sign-off timing reads them
set ::clock_tree_built 1
source [setting FLAT_SDC]
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# an arrival asked for by the constraints fixes each net's reduced model before the loads are set
read_all_parasitics

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set label "[setting FLAT_MODE] [setting FLAT_CORNER]"
puts [format "flat %s: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" $label [expr { min($setup, 0) }] $total $hold]
report_checks -path_delay max -format end -group_path_count 5 -digits 3
report_checks -path_delay min -format end -group_path_count 5 -digits 3
if { $setup < 0 || $hold < 0 } {
  report_checks -path_delay [expr { $setup < 0 ? "max" : "min" }] -format full_clock_expanded -digits 3
  puts [format "flat timing %s: FAIL, worst setup %.3f ns, worst hold %.3f ns" $label $setup $hold]
  exit 1
}
puts [format "flat timing %s: PASS, worst setup %.3f ns, worst hold %.3f ns" $label $setup $hold]
