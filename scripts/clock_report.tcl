proc setting { name { default "" } } {
  if { [info exists ::env($name)] } {
    return [string trim $::env($name)]
  }
  return $default
}

proc stop { text } {
  puts "ERROR $text"
  puts "clock report: cannot be judged"
  exit 2
}

# paths relative to the checkout, installed files by their variable
set checkout [file dirname [file dirname [file join [pwd] [info script]]]]
proc display_path { path } {
  foreach { prefix name } [list $::checkout "" [setting FLOW_HOME] {$FLOW_HOME/} [setting PDK_ROOT] {$PDK_ROOT/}] {
    if { $prefix != "" && [string first $prefix/ $path] == 0 } {
      return $name[string range $path [string length $prefix/] end]
    }
  }
  return $path
}

proc need_file { path } {
  if { ![file exists $path] } {
    stop "no file [display_path $path]"
  }
}

proc read_parasitics { path { instance "" } } {
  need_file $path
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

# libraries, then the level's database or the netlists of both levels
set corner [setting CLOCK_CORNER]
foreach lib [setting CLOCK_LIBS] {
  need_file $lib
  read_liberty $lib
}
if { [setting CLOCK_ODB] != "" } {
  need_file [setting CLOCK_ODB]
  read_db [setting CLOCK_ODB]
  set source [display_path [setting CLOCK_ODB]]
  set block [ord::get_db_block]

  # the sign-off extracts under plain slashes once any name holds one, so escaped slashes are renamed alike
  set named [concat [$block getInsts] [$block getNets]]
  if { [lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] >= 0 } {
    foreach one $named {
      if { [regsub -all {\\/} [$one getName] / plain] } {
        $one rename $plain
      }
    }
  }
} else {
  foreach netlist [setting CLOCK_NETLISTS] {
    need_file $netlist
    read_verilog $netlist
  }
  link_design [setting CLOCK_TOP]
  set source [lmap netlist [setting CLOCK_NETLISTS] { display_path $netlist }]
}
puts "clock report of [get_name [sta::top_instance]] at the $corner corner from $source"

# parasitics, every driver annotated
read_parasitics [setting CLOCK_SPEF]
puts "parasitics [display_path [setting CLOCK_SPEF]]"
foreach instance [setting CLOCK_PARTITIONS] {
  read_parasitics [setting CLOCK_PARTITION_SPEF] $instance
}
if { [llength [setting CLOCK_PARTITIONS]] } {
  puts "parasitics of [setting CLOCK_PARTITIONS] [display_path [setting CLOCK_PARTITION_SPEF]]"
}
set unannotated [unannotated_drivers]
if { [llength $unannotated] } {
  foreach name [lrange $unannotated 0 19] {
    puts "  $name"
  }
  stop "[llength $unannotated] drivers of loaded nets have no or partial parasitics"
}

# constraints, with each clock-path max transition kept
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  set objects [lindex $values 1]
  set clocks [expr { [llength $objects] && [sta::is_object [lindex $objects 0]] && [sta::object_type [lindex $objects 0]] == "Clock" }]
  if { "-clock_path" in $flags || ($clocks && "-data_path" ni $flags) } {
    lappend ::clock_slew_limits [lindex $values 0]
  }
  sdc_set_max_transition {*}$args
}
# the constraints then take the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
need_file [setting CLOCK_SDC]
source [setting CLOCK_SDC]
set_propagated_clock [all_clocks]
set clocks [setting CLOCK_CLOCKS "clk axi_clk"]
foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    stop "the constraints define no clock $clock"
  }
}

# latencies are the tree's own, without the derates for variation
unset_timing_derate
sta::worst_slack_cmd max

# latency of the rising edge at a pin, by clock, from that clock's source edge.
# the clock and its source edge are read from the timer's tags, as the sign-off's port budget script reads them.
proc latencies { pin } {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
        continue
      }
      set edge [expr { $mark == "^" ? "rise" : "fall" }]
      set latency [expr { [sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]] }]
      if { ![dict exists $found $clock] || $latency > [dict get $found $clock] } {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  return $found
}

proc is_macro { inst } {
  set cell [[$inst cell] name]
  foreach pattern [setting CLOCK_MACROS] {
    if { [string match $pattern $cell] } {
      return 1
    }
  }
  return 0
}

proc drives_clock { inst } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] == "output" && [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

# the block's clock pin
set port [get_ports [setting CLOCK_PORT clk]]
set port_pin [sta::get_port_pin $port]
set found [latencies $port_pin]
if { [dict size $found] == 0 } {
  stop "no clock arrives at [get_full_name $port]"
}
set root [tcl::mathfunc::max {*}[dict values $found]]
puts [format "clock pin %s at %.3f ns" [get_full_name $port] $root]

# register clock pins of the clocks judged, clock gates and macros aside
set sinks {}
set macro_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if { ![is_macro $inst] && [drives_clock $inst] } {
    continue
  }
  set found [dict filter [latencies $pin] script {clock latency} { expr { $clock in $clocks } }]
  if { [dict size $found] == 0 } {
    lappend unclocked [get_full_name $pin]
  } elseif { [is_macro $inst] } {
    lappend macro_pins [get_full_name $pin] [expr { [tcl::mathfunc::max {*}[dict values $found]] - $root }]
  } else {
    dict set sinks [get_full_name $pin] [expr { [tcl::mathfunc::max {*}[dict values $found]] - $root }]
  }
}
if { [dict size $sinks] == 0 } {
  stop "no register clock pin of $clocks"
}

set failures 0
proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# insertion delay and skew
set ranked [lsort -real -stride 2 -index 1 $sinks]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set skew [expr { $latest - $earliest }]
set mean [expr { [tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks] }]
# every register's arrival, for reading where the spread comes from
if { [setting CLOCK_SINKS_FILE] != "" } {
  set sinks_file [open [setting CLOCK_SINKS_FILE] w]
  foreach { pin latency } $ranked {
    puts $sinks_file [format "%.4f %s" $latency $pin]
  }
  close $sinks_file
}
puts [format "%d register clock pins of %s, the rising edge %.3f to %.3f ns from the clock pin, mean %.3f ns" \
  [dict size $sinks] [join $clocks " and "] $earliest $latest $mean]
puts [format "earliest %s %.3f ns, latest %s %.3f ns" $earliest_pin $earliest $latest_pin $latest]
foreach {pin latency} $macro_pins {
  puts [format "macro clock pin %s %.3f ns, not a register of the skew" $pin $latency]
}
verdict [expr { [llength $unclocked] == 0 }] "[llength $unclocked] register and macro clock pins reached by no clock of [join $clocks { or }]"
foreach pin [lrange $unclocked 0 19] {
  puts "  $pin"
}
# a level's share of the flat insertion delay is a target, and only the flat one a bound
set insertion_max [setting CLOCK_INSERTION_MAX]
set insertion_share [setting CLOCK_INSERTION_SHARE]
if { $insertion_max != "" } {
  verdict [expr { $latest <= $insertion_max }] [format "insertion delay %.3f ns, at most %.3f ns" $latest $insertion_max]
} elseif { $insertion_share != "" } {
  puts [format "insertion delay %.3f ns, mean %.3f ns, against a share of about %.3f ns, judged flat" $latest $mean $insertion_share]
} else {
  puts [format "insertion delay %.3f ns, judged flat" $latest]
}
set skew_max [setting CLOCK_SKEW_MAX]
verdict [expr { $skew <= $skew_max }] [format "skew %.3f ns, at most %.3f ns" $skew $skew_max]

# slew at every pin of the clock tree
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    lappend tree_pins $pin [get_property $pin slew_max]
  }
}
if { [llength $tree_pins] == 0 } {
  stop "no pin of the clock tree"
}
set tree_pins [lsort -real -decreasing -stride 2 -index 1 $tree_pins]
lassign [lrange $tree_pins 0 1] slowest_pin slowest
puts [format "clock slew at %d pins of the tree, worst %.3f ns at %s" [expr { [llength $tree_pins] / 2 }] $slowest [get_full_name $slowest_pin]]
if { [llength $clock_slew_limits] } {
  set slew_max [tcl::mathfunc::min {*}$clock_slew_limits]
  set over {}
  foreach {pin slew} $tree_pins {
    if { $slew > $slew_max } {
      lappend over [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
  }
  verdict [expr { [llength $over] == 0 }] [format "%d clock tree pins over the clock-path max transition of %.3f ns" [llength $over] $slew_max]
  foreach line [lrange $over 0 19] {
    puts "  $line"
  }
} else {
  puts "the constraints set no clock-path max transition, so the slew is reported only"
}

if { $failures } {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: PASS"
