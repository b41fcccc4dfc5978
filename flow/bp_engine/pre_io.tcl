# the stream ports sit on Metal3 and Metal5 in the channels. the pin placer keeps a micron clear of any Metal5
# supply strap that reaches the die's west or east edge, or the pins would stand closer to it than the
# spacing rule allows.
set block [ord::get_db_block]
set die [$block getDieArea]
set clear [ord::microns_to_dbu 1.0]
set excluded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
      set low [ord::dbu_to_microns [expr {[$box yMin] - $clear}]]
      set high [ord::dbu_to_microns [expr {[$box yMax] + $clear}]]
      if {[$box xMin] <= [$die xMin]} { lappend excluded -exclude left:$low-$high }
      if {[$box xMax] >= [$die xMax]} { lappend excluded -exclude right:$low-$high }
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
utl::report "pin placement keeps clear of [expr {[llength $excluded] / 2}] Metal5 strap ends"

# the south ports, a pin on every second Metal2 track in the order of the cells that they connect to, since
# the router could not reach every pin of a cluster packed on every track beside the AXI slave. no pin lies
# within a micron of a TopMetal1 supply strap, whose rail bridge on Metal2 starts at the edge and would short it.
set column_low [$die xMin]
set column_high [$die xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne "bp_slice"} continue
  if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} { set column_low [expr {max($column_low, [$box xMax])}] }
  if {[$box xMin] > ([$die xMin] + [$die xMax]) / 2} { set column_high [expr {min($column_high, [$box xMin])}] }
}
set pitch [ord::microns_to_dbu 0.96]
set low [expr {($column_low + [ord::microns_to_dbu 40.0]) / $pitch * $pitch + $pitch}]
set high [expr {($column_high - [ord::microns_to_dbu 40.0]) / $pitch * $pitch}]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set wanted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axi_|rst_n$|axi_rst_n$|axi_clk_en$|scan_en$|test_mode$|scan_in|scan_out)} $name]} continue
  set xs {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
  }
  lappend wanted [list [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : $low}] $name]
}
set wanted [lsort -integer -index 0 [lsort -index 1 $wanted]]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
}
proc pin_clear {x} {
  upvar straps straps clock_x clock_x pitch pitch
  if {abs($x - $clock_x) < $pitch} { return 0 }
  foreach strap $straps {
    if {$x > [lindex $strap 0] - [ord::microns_to_dbu 1.0] && $x < [lindex $strap 1] + [ord::microns_to_dbu 1.0]} { return 0 }
  }
  return 1
}

# each pin at its cells or beyond the one before, then back within the column from the east
set slots {}
set x $low
foreach entry $wanted {
  set x [expr {max($x, [lindex $entry 0] / $pitch * $pitch)}]
  while {![pin_clear $x]} { incr x $pitch }
  lappend slots $x
  incr x $pitch
}
set limit $high
for {set i [expr {[llength $slots] - 1}]} {$i >= 0} {incr i -1} {
  set x [expr {min([lindex $slots $i], $limit)}]
  while {![pin_clear $x]} { incr x -$pitch }
  lset slots $i $x
  set limit [expr {$x - $pitch}]
}
foreach entry $wanted x $slots {
  place_pin -pin_name [lindex $entry 1] -layer Metal2 -location [list [ord::dbu_to_microns $x] 0.36] -pin_size {0.2 0.72}
}
utl::report "south ports placed: [llength $slots], from x [ord::dbu_to_microns [lindex $slots 0]] to [ord::dbu_to_microns [lindex $slots end]] um"
