# latency targets at the slow corner: the partitions' clock pins, the top's registers as late as the
# partitions' latest register, and the row-store macros ahead of the registers by the lead that their read
# path needs. the partitions' own latency is the maximum clock tree path of their slow timing view, whose
# minimum is their tile memories' early clock.
proc balance_targets {} {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */bp_slice_slow.lib]
  set text [read [set channel [open $view]]][close $channel]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> inside]} {
    utl::error FLW 983 "$view has no maximum clock tree path on its clock pin"
  }
  set ::balance(slice) $::env(ENGINE_SLICE_CLOCK_LATENCY)
  set ::balance(register) [expr {$::balance(slice) + $inside}]
  set ::balance(sram) [expr {$::balance(register) - $::env(ENGINE_SRAM_CLOCK_LEAD)}]
  set ::balance(gate) sg13g2_slgcp_1
  set ::balance(tolerance) 0.07
  set ::balance(cells) {{sg13g2_dlygate4sd3_1 0.6} {sg13g2_dlygate4sd2_1 0.3} {sg13g2_buf_1 0.11}}
  set ::balance(macro_cell) {sg13g2_buf_8 0.15}
  utl::report [format "clock targets: partition pins %.3f ns, registers %.3f ns, row-store macros %.3f ns" \
    $::balance(slice) $::balance(register) $::balance(sram)]
}

# each sink lands on its target by chains of buffers put in front of the highest point of the tree that
# serves only sinks which are all early by the same amount

proc balance_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# latency of a rising edge at the slow corner, midway between early and late, from the clock's own edge
proc balance_latency {iterm} {
  set early {}
  set late {}
  foreach vertex [[balance_pin $iterm] vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {$side eq "min"} { lappend early $time } else { lappend late $time }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} {
    utl::error FLW 981 "no clock arrives at [get_full_name [balance_pin $iterm]]"
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
}

# the clock arrivals alone, after the resizer has estimated the new nets itself
proc balance_update {} {
  sta::with_output_to_variable report { report_clock_latency }
}

proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# the clock net that a load passes the clock on to, empty for a sink: buffers, inverters and clock gates
# pass it on, and a load buffer of the tree builder passes it to no net
proc balance_passes {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {![info exists ::balance(passes,$name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::balance(passes,$name) [expr {$cell ne "" && ![[$inst getMaster] isBlock] && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  if {$name eq $::balance(gate) && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {$::balance(passes,$name)} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { return [$output getNet] }
    }
    return "NULL"
  }
  return ""
}

proc balance_sinks {iterm} {
  set net [balance_passes $iterm]
  if {$net eq ""} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} { return [list $iterm] }
    return {}
  }
  if {$net eq "NULL"} { return {} }
  set sinks {}
  foreach load [balance_loads $net] {
    lappend sinks {*}[balance_sinks $load]
  }
  return $sinks
}

proc balance_target {iterm} {
  switch [[[$iterm getInst] getMaster] getName] {
    bp_slice { return $::balance(slice) }
    RM_IHPSG13_2P_512x32_c2_bm_bist { return $::balance(sram) }
    default { return $::balance(register) }
  }
}

# {worst spread latest} of the sinks' lateness behind a load, empty without sinks
proc balance_lateness {iterm} {
  set values {}
  foreach sink [balance_sinks $iterm] {
    lappend values [list [expr {[balance_latency $sink] - [balance_target $sink]}] $sink]
  }
  if {![llength $values]} { return {} }
  set values [lsort -real -index 0 $values]
  lassign [lindex $values end] worst latest
  return [list $worst [expr {$worst - [lindex $values 0 0]}] $latest]
}

# a chain of buffers in front of a load, beside it, until the latest sink behind it is later by the delay.
# the buffer at a macro's clock pin is strong enough for its load. the latest sink is measured rather than
# the load, since the chain's sharper edge speeds up the load itself, and the chain stops short rather than
# beyond, as what it falls short the loads behind it can still make up. new nets keep the split net's rule.
proc balance_pad {iterm delay sink} {
  set start [balance_latency $sink]
  set rule [[$iterm getNet] getNonDefaultRule]
  set location [lmap value [[$iterm getInst] getLocation] { ord::dbu_to_microns $value }]
  set load [balance_pin $iterm]
  set added {}
  set smallest [lindex $::balance(cells) end]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set choices [list $::balance(macro_cell)]
  } else {
    set choices $::balance(cells)
  }
  while {1} {
    set remaining [expr {$delay - ([balance_latency $sink] - $start)}]
    set choice [lindex $choices end]
    foreach candidate $choices {
      if {[lindex $candidate 1] <= $remaining} { set choice $candidate; break }
    }
    if {$remaining < 0.7 * [lindex $choice 1]} break
    set buffer [insert_buffer -buffer_cell [lindex $choice 0] -load_pins [list $load] -location $location \
      -buffer_name clk_pad -net_name clk_pad_net]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set output [[$inst findITerm X] getNet]
    $output setSigType CLOCK
    if {$rule ne "NULL"} { $output setNonDefaultRule $rule }
    set load [sta::find_pin [$inst getName]/A]
    lappend added [lindex $choice 0]
    set choices $::balance(cells)
    balance_update
  }
  incr ::balance(buffers) [llength $added]
  if {![llength $added]} return
  utl::report [format "clock pad %s: %s, %.3f ns for %.3f ns" [get_full_name [balance_pin $iterm]] [join $added] \
    [expr {[balance_latency $sink] - $start}] $delay]
}

# a clock net with more loads than the Liberty's fanout limit gets a buffer for each group of loads, grouped
# from west to east, until none has more
proc balance_fanout {clock_port limit} {
  set nets [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  set added 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [balance_loads $net]
    foreach load $loads {
      set output [balance_passes $load]
      if {$output ni {"" NULL}} { lappend nets $output }
    }
    if {[llength $loads] <= $limit} continue
    set sorted [lsort -integer -index 0 [lmap load $loads { list [lindex [[$load getInst] getLocation] 0] $load }]]
    for {set i 0} {$i < [llength $sorted]} {incr i $limit} {
      set group [lmap entry [lrange $sorted $i [expr {$i + $limit - 1}]] { lindex $entry 1 }]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex [[$load getInst] getLocation] 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex [[$load getInst] getLocation] 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { balance_pin $load }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_fan -net_name clk_fan_net
      incr added
    }
    lappend nets $net
  }
  utl::info FLW 985 "clock nets over a fanout of $limit split with $added buffers"
}

# each load behind the net raised to the reference, or to the latest load where that is later, so that what
# one chain falls short of its delay the loads behind it make up
proc balance_net {net} {
  balance_update
  set lateness {}
  foreach load [balance_loads $net] {
    set found [balance_lateness $load]
    if {[llength $found]} { dict set lateness $load $found }
  }
  if {![dict size $lateness]} return
  set worst [tcl::mathfunc::max $::balance(reference) {*}[lmap value [dict values $lateness] { lindex $value 0 }]]
  dict for {load found} $lateness {
    if {$worst - [lindex $found 0] > $::balance(tolerance)} { balance_pad $load [expr {$worst - [lindex $found 0]}] [lindex $found 2] }
  }
  dict for {load found} $lateness {
    set output [balance_passes $load]
    if {$output in {"" NULL}} continue
    if {[lindex $found 1] > $::balance(tolerance) || $worst - [lindex $found 0] > $::balance(tolerance)} { balance_net $output }
  }
}

# from the clock pin: the whole tree is delayed first in front of the first buffer that branches,
# so that the latest sink meets its target, then each branch is raised to the latest sink. a chain changes
# the load and the edge that its neighbours see, so passes repeat until one adds nothing.
proc balance_tree {clock_port} {
  set total 0
  for {set pass 1} {$pass <= 1} {incr pass} {
    set ::balance(buffers) 0
    set driver "NULL"
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    while {[llength [balance_loads $net]] == 1 && [balance_passes [lindex [balance_loads $net] 0]] ni {"" NULL}} {
      set driver [lindex [balance_loads $net] 0]
      set net [balance_passes $driver]
    }
    sta::worst_slack_cmd max
    set found [balance_lateness $driver]
    if {[lindex $found 0] < -$::balance(tolerance)} { balance_pad $driver [expr {-[lindex $found 0]}] [lindex $found 2] }
    balance_update
    set ::balance(reference) [lindex [balance_lateness $driver] 0]
    balance_net $net
    incr total $::balance(buffers)
    utl::info FLW 982 "clock tree balancing pass $pass: $::balance(buffers) cells"
    if {!$::balance(buffers)} break
  }
  return $total
}

# clock nets whose loads all pass the clock on, from the clock pin down: the trunk, the chains and the upper
# tree, which the trunk rule covers as the rule report counts them
proc balance_trunk_nets {clock_port} {
  set trunk {}
  set nets [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set inner 1
    foreach load [balance_loads $net] {
      set output [balance_passes $load]
      if {$output eq ""} {
        set inner 0
      } elseif {$output ne "NULL"} {
        lappend nets $output
      }
    }
    if {$inner && [llength [balance_loads $net]]} { lappend trunk $net }
  }
  return $trunk
}

# each kind of sink's lateness against its target, earliest and latest
proc balance_report {clock_port} {
  sta::worst_slack_cmd max
  set driver [lindex [balance_loads [[[ord::get_db_block] findBTerm $clock_port] getNet]] 0]
  set kinds {}
  foreach sink [balance_sinks $driver] {
    dict lappend kinds [[[$sink getInst] getMaster] getName] [expr {[balance_latency $sink] - [balance_target $sink]}]
  }
  dict for {kind values} $kinds {
    utl::report [format "clock %s: %d sinks, %.3f to %.3f ns from the target" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
