set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_cell sg13g2_buf_16
set trunk_step [expr {round(180 * $dbu)}]

# floorplan landmarks: the centre column between the partitions, the channel between their rows, the banks
set slices {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bp_slice { lappend slices $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks $inst }
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column_low [$die xMin]
set column_high [$die xMax]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMax] < $centre_x} { set column_low [expr {max($column_low, [$box xMax])}] }
  if {[$box xMin] > $centre_x} { set column_high [expr {min($column_high, [$box xMin])}] }
  if {[$box yMax] < $centre_y} { set channel_low [expr {max($channel_low, [$box yMax])}] }
  if {[$box yMin] > $centre_y} { set channel_high [expr {min($channel_high, [$box yMin])}] }
}
set bank_low [$die yMax]
foreach inst $banks {
  set bank_low [expr {min($bank_low, [[$inst getBBox] yMin])}]
  set bank_west [[$inst getBBox] xMin]
}

# the trunk runs from the south pin along the south edge to the west gap, up the gaps beside banks 3 and 2
# and back to the centre of the middle region, level with the channels, where it branches
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set gap_x [expr {($column_low + $bank_west) / 2}]
set south_y [expr {$bank_low / 2}]
set hub_x $pin_x
set hub_y [expr {($channel_low + $channel_high) / 2}]
set route [list $pin_x [$die yMin] $pin_x $south_y $gap_x $south_y $gap_x $hub_y $hub_x $hub_y]

proc trunk_location {x y} {
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# buffer and net names differ in their stems, as the resizer numbers each of them on its own and a cell
# and a net of one name can't both stand in the netlist
proc trunk_insert {args} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell {*}$args]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  lappend ::trunk_buffers $inst
  return $inst
}

# trunk buffers every 180 um along the route, the last at the hub
set clock_net [[$block findBTerm clk] getNet]
set ::trunk_buffers {}
set net $clock_net
set walked 0
set next $trunk_step
set points {}
foreach {x y} $route { lappend points [list $x $y] }
for {set i 1} {$i < [llength $points]} {incr i} {
  lassign [lindex $points [expr {$i - 1}]] x1 y1
  lassign [lindex $points $i] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  while {$walked + $length >= $next} {
    set fraction [expr {double($next - $walked) / $length}]
    set x [expr {round($x1 + $fraction * ($x2 - $x1))}]
    set y [expr {round($y1 + $fraction * ($y2 - $y1))}]
    set net [trunk_output [trunk_insert -net [$net getName] -location [trunk_location $x $y] -buffer_name clk_trunk -net_name clk_trunk_net]]
    incr next $trunk_step
  }
  incr walked $length
}
set hub [trunk_insert -net [$net getName] -location [trunk_location $hub_x $hub_y] -buffer_name clk_hub -net_name clk_hub_net]
set hub_net [trunk_output $hub]

# every sink hangs on the hub now. the partitions' clock pins get a tap beside each pair with a repeater
# halfway from the hub. the row-store macros and the top's own registers each get a root at the hub, on
# which the tree builder works, and both roots are delayed to their targets once the tree is built.
set slice_pins {}
set sram_pins {}
set leaf_pins {}
foreach iterm [$hub_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  switch [[$inst getMaster] getName] {
    bp_slice {
      set side [expr {[[$inst getBBox] xMax] < $centre_x ? "west" : "east"}]
      dict lappend slice_pins $side $pin
    }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend sram_pins $pin }
    default { lappend leaf_pins $pin }
  }
}
dict for {side pins} $slice_pins {
  set edge [expr {$side eq "west" ? $column_low + round(8 * $dbu) : $column_high - round(8 * $dbu)}]
  set tap [trunk_insert -net [$hub_net getName] -load_pins $pins -location [trunk_location $edge $hub_y] \
    -buffer_name clk_slice_$side -net_name clk_slice_${side}_net]
  trunk_insert -net [$hub_net getName] -load_pins [list [sta::find_pin [$tap getName]/A]] \
    -location [trunk_location [expr {($edge + $hub_x) / 2}] $hub_y] -buffer_name clk_$side -net_name clk_${side}_net
}
set sram_root [trunk_insert -net [$hub_net getName] -load_pins $sram_pins -location [trunk_location $hub_x $hub_y] \
  -buffer_name clk_sram_root -net_name clk_sram_net]
set leaf_root [trunk_insert -net [$hub_net getName] -load_pins $leaf_pins -location [trunk_location $hub_x $hub_y] \
  -buffer_name clk_leaf_root -net_name clk_leaf_net]

# the trunk rule on the nets from the pin to the last trunk buffers, the taps and the tree roots. chains
# that later delay the trunk take the rule of the net that they split.
source $::env(RULES_DIR)/rules_trunk_ndr.tcl
trunk_ndr_create
set rule [$block findNonDefaultRule $::trunk_ndr_name]
set trunk_nets [list $clock_net]
foreach inst $::trunk_buffers {
  set net [trunk_output $inst]
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $::trunk_buffers} { set inner 0 }
  }
  if {$inner} { lappend trunk_nets $net }
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  $net setNonDefaultRule $rule
}

# the tree builder works below the two roots and below every clock gate, and leaves the trunk alone
set tree_nets [list [[trunk_output $sram_root] getName] [[trunk_output $leaf_root] getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets]
utl::report "clock trunk: [llength $::trunk_buffers] buffers, [llength $trunk_nets] nets on $::trunk_ndr_name, [llength $tree_nets] tree roots"
