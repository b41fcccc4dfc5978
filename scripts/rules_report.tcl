# paths relative to the checkout
set checkout [file dirname [file dirname [file join [pwd] [info script]]]]
proc display_path { path } {
  if { [string first $::checkout/ $path] == 0 } {
    return [string range $path [string length $::checkout/] end]
  }
  return $path
}

source $::env(RULES_DIR)/rules_metal5_bands.tcl
source $::env(RULES_DIR)/rules_trunk_ndr.tcl

foreach lib $::env(RULES_LIBS) {
  read_liberty $lib
}
if { ![file exists $::env(RULES_ODB)] } {
  puts "ERROR no database [display_path $::env(RULES_ODB)]"
  exit 2
}
read_db $::env(RULES_ODB)
source $::env(RULES_SDC)
source $::env(RULES_DIR)/rules_padding.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set unjudged {}
puts "rule report of [$block getName] from [display_path $::env(RULES_ODB)]"

proc microns { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc box_text { box } {
  lassign $box x_low y_low x_high y_high
  return "([microns $x_low] [microns $y_low]) ([microns $x_high] [microns $y_high])"
}

proc box_of { shape } {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# reserved Metal5 bands, as the flow obstructs them
set metal5 [metal5_band_layer]
set band_origin [[$block getDieArea] yMin]
set band_width [expr { $::metal5_band_tracks * [$metal5 getPitch] }]
set band_period [expr { $::metal5_band_period_tracks * [$metal5 getPitch] }]
set bands [metal5_bands]
puts "[llength $bands] Metal5 bands of [microns $band_width] um every [microns $band_period] um from y [microns $band_origin] um"

proc in_band { y_low y_high } {
  set low [expr { $y_low - $::band_origin }]
  set high [expr { $y_high - $::band_origin }]
  set start [expr { $low - $low % $::band_period }]
  if { $low < $start + $::band_width } {
    return 1
  }
  set next [expr { $start + $::band_period }]
  return [expr { $high > $next && $next + $::band_origin <= [lindex $::bands end 0] }]
}

# the Metal5 boxes of a via whose bounding box has its lower left corner at x, y
proc via_metal5_boxes { via x y } {
  set frame [$via getBBox]
  set dx [expr { $x - [$frame xMin] }]
  set dy [expr { $y - [$frame yMin] }]
  set boxes {}
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getName] == "Metal5" } {
      lappend boxes [list [expr { [$box xMin] + $dx }] [expr { [$box yMin] + $dy }] \
        [expr { [$box xMax] + $dx }] [expr { [$box yMax] + $dy }]]
    }
  }
  return $boxes
}

# {layer x_low y_low x_high y_high via} of each shape, the via empty for a segment
proc wire_shapes { wire } {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $shape] } {
      set box [$shape cget -shape]
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getVia]
        }
        lappend shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax] $via]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
      }
    }
  }
  return $shapes
}

# signal and clock wires on reserved tracks
set band_wires {}
set band_nets {}
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] == "Metal5" && [in_band [$box yMin] [$box yMax]] } {
          lappend band_wires "[$net getName] pin [box_text [box_of $box]]"
          dict set band_nets [$net getName] 1
        }
      }
    }
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr routed
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x_low y_low x_high y_high via
    if { $via != "" } {
      foreach box [via_metal5_boxes $via $x_low $y_low] {
        if { [in_band [lindex $box 1] [lindex $box 3]] } {
          lappend band_wires "[$net getName] [$via getName] [box_text $box]"
          dict set band_nets [$net getName] 1
        }
      }
    } elseif { $layer == "Metal5" && [in_band $y_low $y_high] } {
      lappend band_wires "[$net getName] Metal5 [box_text [lrange $shape 1 4]]"
      dict set band_nets [$net getName] 1
    }
  }
}
if { $routed == 0 } {
  lappend unjudged "the database holds no routed signal wire"
}

# supply wires in the bands
set supply_wires {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        foreach metal [via_metal5_boxes $via [$box xMin] [$box yMin]] {
          if { [in_band [lindex $metal 1] [lindex $metal 3]] } {
            lappend supply_wires "[$net getName] [$via getName] [box_text $metal]"
          }
        }
      } elseif { [[$box getTechLayer] getName] == "Metal5" && [in_band [$box yMin] [$box yMax]] } {
        lappend supply_wires "[$net getName] Metal5 [box_text [box_of $box]]"
      }
    }
  }
}

# trunk nets: clock nets whose loads all pass the clock on, and nets on the trunk rule
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
}
set trunk_nets {}
dict for {name net} $clock_nets {
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    incr loads
    set passes 0
    foreach other [[$iterm getInst] getITerms] {
      if { [$other getIoType] == "OUTPUT" && [$other getNet] != "NULL" && [dict exists $clock_nets [[$other getNet] getName]] } {
        set passes 1
      }
    }
    if { !$passes } {
      incr sinks
    }
  }
  if { $loads > 0 && $sinks == 0 } {
    dict set trunk_nets $name $net
  }
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] == $::trunk_ndr_name } {
    dict set trunk_nets [$net getName] $net
  }
}
if { [dict size $trunk_nets] == 0 } {
  lappend unjudged "no trunk net found among [dict size $clock_nets] clock nets, so the clock tree is not built"
}

puts "trunk rule: wires on [join $::trunk_ndr_layers { and }] at least twice the layer width, on other layers only the\
  landings of vias (within the vias' enclosures, or as long as the layer's minimum area needs), and a rule of at least\
  twice the layer spacing"
set trunk_faults {}
dict for {name net} $trunk_nets {
  set faults {}
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" } {
    lappend faults "no non-default rule"
  } else {
    foreach layer_name $::trunk_ndr_layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule == "NULL" } {
        lappend faults "[$rule getName] has no $layer_name rule"
      } elseif { [$layer_rule getSpacing] < 2 * [$layer getSpacing] || [$layer_rule getWidth] < 2 * [$layer getWidth] } {
        lappend faults "[$rule getName] on $layer_name is [microns [$layer_rule getWidth]] um wide at [microns [$layer_rule getSpacing]] um spacing"
      }
    }
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    lappend faults "not routed"
  } else {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer_name x_low y_low x_high y_high via
      if { $via != "" || $layer_name ni $::trunk_ndr_layers } {
        continue
      }
      set layer [$tech findLayer $layer_name]
      set width [expr { min($x_high - $x_low, $y_high - $y_low) }]
      if { $width < 2 * [$layer getWidth] } {
        lappend faults "[microns $width] um wide on $layer_name at [box_text [lrange $shape 1 4]]"
      }
    }
    if { [catch { trunk_landing_faults $net } landing_faults] } {
      lappend unjudged "trunk net $name: $landing_faults"
    } else {
      lappend faults {*}$landing_faults
    }
  }
  if { [llength $faults] } {
    lappend trunk_faults "$name: [join $faults {, }]"
  }
}

# padded cells against their row neighbours, fill and decap aside
set padded_names [padded_masters]
set rows {}
set padded_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  if { [$master getName] in $padded_names } {
    lappend padded_cells $inst
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set padding_faults {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set index 0
  foreach cell $cells {
    dict set position [lindex $cell 2] [list $y $index]
    incr index
  }
  dict set rows $y $cells
}
foreach inst $padded_cells {
  lassign [dict get $position [$inst getName]] y index
  set cells [dict get $rows $y]
  lassign [lindex $cells $index] x_low x_high name
  set gaps {}
  if { $index > 0 } {
    lassign [lindex $cells [expr { $index - 1 }]] left_low left_high left_name
    if { $x_low - $left_high < $site } {
      lappend gaps "[microns [expr { $x_low - $left_high }]] um from $left_name on the left"
    }
  }
  if { $index < [llength $cells] - 1 } {
    lassign [lindex $cells [expr { $index + 1 }]] right_low right_high right_name
    if { $right_low - $x_high < $site } {
      lappend gaps "[microns [expr { $right_low - $x_high }]] um from $right_name on the right"
    }
  }
  if { [llength $gaps] } {
    lappend padding_faults "$name ([[$inst getMaster] getName]): [join $gaps {, }]"
  }
}
if { [llength $padded_cells] == 0 } {
  lappend unjudged "no placed scan flop or four-input cell"
}

# report
set shown 20
set counts [list \
  "signal and clock wires on reserved tracks" $band_wires \
  "supply wires in reserved bands" $supply_wires \
  "trunk nets off their layers or width" $trunk_faults \
  "padded cells without their padding" $padding_faults]
puts ""
puts "[llength $band_wires] wire shapes on [dict size $band_nets] nets in the bands, of $routed routed nets"
puts "[llength $trunk_faults] of [dict size $trunk_nets] trunk nets at fault"
puts "[llength $padding_faults] of [llength $padded_cells] padded cells at fault"
foreach {what list} $counts {
  puts [format "%-44s %d" $what [llength $list]]
}
foreach {what list} $counts {
  if { [llength $list] } {
    puts ""
    puts "$what, first $shown:"
    foreach line [lrange $list 0 [expr { $shown - 1 }]] {
      puts "  $line"
    }
  }
}
foreach reason $unjudged {
  puts "ERROR $reason"
}

# every offender, for the record
if { [info exists ::env(RULES_LIST)] } {
  set stream [open $::env(RULES_LIST) w]
  foreach {what list} $counts key {band supply trunk padding} {
    foreach line $list {
      puts $stream "$key $line"
    }
  }
  close $stream
}

set faults 0
foreach {what list} $counts {
  incr faults [llength $list]
}
if { [llength $unjudged] } {
  puts "rule report: cannot be judged"
  exit 2
}
if { $faults } {
  puts "rule report: FAIL"
  exit 1
}
puts "rule report: PASS"
