source $::env(RULES_DIR)/rules_metal5_bands.tcl

# files by their path in the checkout
set root [pwd]/

foreach file [list $::env(ABSTRACT_ODB) $::env(ABSTRACT_LEF)] {
  if { ![file exists $file] } {
    puts "ERROR no file [string map [list $root {}] $file]"
    exit 2
  }
}
read_db $::env(ABSTRACT_ODB)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0
puts "abstract report of $level from [string map [list $root {}] $::env(ABSTRACT_LEF)]"

proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}

proc box_of { shape } {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc box_text { box } {
  return [join [lmap value $box { microns $value }] " "]
}

proc some { items } {
  set text [join [lrange $items 0 4] ", "]
  if { [llength $items] > 5 } {
    append text " and [expr { [llength $items] - 5 }] more"
  }
  return $text
}

proc entries { dictionary key } {
  return [expr { [dict exists $dictionary $key] ? [dict get $dictionary $key] : {} }]
}

# a box of the master, placed as the instance
proc placed { inst box } {
  lassign [box_of [$inst getBBox]] left bottom right top
  lassign $box x_low y_low x_high y_high
  switch [$inst getOrient] {
    R0 { return [list [expr { $left + $x_low }] [expr { $bottom + $y_low }] [expr { $left + $x_high }] [expr { $bottom + $y_high }]] }
    MX { return [list [expr { $left + $x_low }] [expr { $top - $y_high }] [expr { $left + $x_high }] [expr { $top - $y_low }]] }
    MY { return [list [expr { $right - $x_high }] [expr { $bottom + $y_low }] [expr { $right - $x_low }] [expr { $bottom + $y_high }]] }
    R180 { return [list [expr { $right - $x_high }] [expr { $top - $y_high }] [expr { $right - $x_low }] [expr { $top - $y_low }]] }
  }
  puts "ERROR [$inst getName] placed [$inst getOrient]"
  exit 2
}

proc clipped { box } {
  lassign $box x_low y_low x_high y_high
  return [list [expr { max($x_low, 0) }] [expr { max($y_low, 0) }] \
    [expr { min($x_high, $::width) }] [expr { min($y_high, $::height) }]]
}

proc inside { box outer } {
  lassign $box x_low y_low x_high y_high
  lassign $outer outer_x_low outer_y_low outer_x_high outer_y_high
  return [expr { $x_low >= $outer_x_low && $y_low >= $outer_y_low && $x_high <= $outer_x_high && $y_high <= $outer_y_high }]
}

proc covered_by { piece boxes } {
  foreach box $boxes {
    if { [inside $piece $box] } {
      return 1
    }
  }
  return 0
}

# area of the regions that no cover reaches, and the first such piece
proc uncovered { regions covers } {
  set xs {}
  set ys {}
  foreach box [concat $regions $covers] {
    lassign $box x_low y_low x_high y_high
    lappend xs $x_low $x_high
    lappend ys $y_low $y_high
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  set first {}
  foreach x_low [lrange $xs 0 end-1] x_high [lrange $xs 1 end] {
    foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
      set piece [list $x_low $y_low $x_high $y_high]
      if { ![covered_by $piece $regions] || [covered_by $piece $covers] } {
        continue
      }
      set area [expr { $area + ($x_high - $x_low) / double($::dbu) * ($y_high - $y_low) / double($::dbu) }]
      if { $first == "" } {
        set first $piece
      }
    }
  }
  return [list $area $first]
}

# the abstract, read back as the level above reads it
set libraries [lmap lib [$db getLibs] { $lib getName }]
if { [catch { read_lef $::env(ABSTRACT_LEF) } message] } {
  puts "ERROR $message"
  exit 2
}
set master NULL
foreach lib [$db getLibs] {
  if { [$lib getName] ni $libraries && [$lib findMaster $level] != "NULL" } {
    set master [$lib findMaster $level]
  }
}
if { $master == "NULL" } {
  puts "ERROR no macro $level in [string map [list $root {}] $::env(ABSTRACT_LEF)]"
  exit 2
}

# outline
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
set width [$master getWidth]
set height [$master getHeight]
lassign [$master getOrigin] origin_x origin_y
verdict [expr { $width == $die_right - $die_left && $height == $die_top - $die_bottom && $origin_x == 0 && $origin_y == 0 }] \
  "abstract [microns $width] x [microns $height] um from 0 0, the die's outline"

# shapes within the outline
set outside {}
foreach box [$master getObstructions] {
  if { ![inside [box_of $box] [list 0 0 $width $height]] } {
    lappend outside "obstruction on [[$box getTechLayer] getName] at [box_text [box_of $box]]"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { ![inside [box_of $box] [list 0 0 $width $height]] } {
        lappend outside "[$mterm getName] at [box_text [box_of $box]]"
      }
    }
  }
}
verdict [expr { ![llength $outside] }] \
  "every pin and obstruction shape inside the outline[expr { [llength $outside] ? ", [llength $outside] across it: [some $outside]" : "" }]"

# pins against the ports
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set missing {}
foreach name $ports {
  if { $name ni $pins } {
    lappend missing $name
  }
}
set extra {}
foreach name $pins {
  if { $name ni $ports } {
    lappend extra $name
  }
}
verdict [expr { ![llength $missing] && ![llength $extra] }] \
  "[llength $pins] pins for [llength $ports] ports[expr { [llength $missing] ? ", missing [some $missing]" : "" }][expr { [llength $extra] ? ", no port for [some $extra]" : "" }]"

# abstract shapes by layer
set obstructions {}
set pin_shapes {}
foreach box [$master getObstructions] {
  if { ![$box isVia] } {
    dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [list [$mterm getName] [box_of $box]]
    }
  }
}
proc shapes_on { layer } {
  return [concat [entries $::obstructions $layer] [lmap shape [entries $::pin_shapes $layer] { lindex $shape 1 }]]
}

# layers that the level's own metal takes: signal and supply wiring, cells and macros
set signal_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  $decoder begin $wire
  while { [$decoder next] != $::odb::dbWireDecoder_END_DECODE } {
    dict set signal_layers [[$decoder getLayer] getName] 1
  }
}
set used $signal_layers

set metal {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getBlockVia]
        if { $via == "NULL" } {
          set via [$wire getTechVia]
        }
        dict set used [[$via getTopLayer] getName] 1
        dict set used [[$via getBottomLayer] getName] 1
      } else {
        set layer [[$wire getTechLayer] getName]
        dict set used $layer 1
        dict lappend metal $layer [list [$net getName] [clipped [box_of $wire]]]
      }
    }
  }
}

set top_metal1 [$tech findLayer TopMetal1]
set cell_layers {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if { ![dict exists $cell_layers [$cell getName]] } {
    set layers {}
    foreach box [$cell getObstructions] {
      if { ![$box isVia] } {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { ![$box isVia] } {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    dict set cell_layers [$cell getName] [lsort -unique $layers]
  }
  foreach layer [dict get $cell_layers [$cell getName]] {
    dict set used $layer 1
  }
  if { ![llength [lsearch -all -inline -regexp [dict get $cell_layers [$cell getName]] {^TopMetal}]] } {
    continue
  }
  foreach box [$cell getObstructions] {
    if { ![$box isVia] && [string match TopMetal* [[$box getTechLayer] getName]] } {
      dict lappend metal [[$box getTechLayer] getName] [list "" [clipped [placed $inst [box_of $box]]]]
    }
  }
  foreach mterm [$cell getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set net [expr { $iterm != "NULL" && [$iterm getNet] != "NULL" ? [[$iterm getNet] getName] : "" }]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { ![$box isVia] && [string match TopMetal* [[$box getTechLayer] getName]] } {
          dict lappend metal [[$box getTechLayer] getName] [list $net [clipped [placed $inst [box_of $box]]]]
        }
      }
    }
  }
}
puts "$level takes [join [lsort [dict keys $used]] {, }]"

# reserved Metal5 bands, in the abstract's coordinates
set band_layer [[metal5_band_layer] getName]
set bands [lmap band [metal5_bands] { lmap y $band { expr { $y - $die_bottom } } }]
set band_shapes {}
foreach box [entries $obstructions $band_layer] {
  lappend band_shapes [list obstruction $box]
}
foreach pin [entries $pin_shapes $band_layer] {
  lappend band_shapes [list "pin [lindex $pin 0]" [lindex $pin 1]]
}
set blocked {}
set index 0
foreach band $bands {
  incr index
  lassign $band low high
  foreach shape $band_shapes {
    lassign $shape kind box
    lassign $box x_low y_low x_high y_high
    if { $y_high > $low && $y_low < $high && $x_high > 0 && $x_low < $width } {
      lappend blocked "band $index ([microns $low] to [microns $high] um) by $kind at [box_text $box]"
    }
  }
}
verdict [expr { ![llength $blocked] }] \
  "[llength $bands] $band_layer bands open, no obstruction or pin shape inside[expr { [llength $blocked] ? ", blocked: [some $blocked]" : "" }]"

# every layer that the level takes, up to the supply pins' layer, blocked outside the bands
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] >= [$top_metal1 getRoutingLevel] } {
    continue
  }
  set name [$layer getName]
  if { ![dict exists $used $name] } {
    puts "      $name not taken by $level"
    continue
  }
  set regions [list [list 0 0 $width $height]]
  if { $name == $band_layer } {
    set regions {}
    set low 0
    foreach band $bands {
      if { [lindex $band 0] > $low } {
        lappend regions [list 0 $low $width [lindex $band 0]]
      }
      set low [lindex $band 1]
    }
    if { $low < $height } {
      lappend regions [list 0 $low $width $height]
    }
  }
  lassign [uncovered $regions [shapes_on $name]] area first
  set text [expr { $name == $band_layer ? "$name blocked outside the bands" : "$name blocked over the outline" }]
  if { $area > 0 } {
    append text [format ", %.2f um2 open from %s" $area [box_text $first]]
  }
  verdict [expr { $area == 0 }] $text
}

# TopMetal1 is open between the supply pins, so all the level's metal there must lie under a pin of its net
set exposed {}
foreach shape [entries $metal TopMetal1] {
  lassign $shape net box
  set covered 0
  foreach pin [entries $pin_shapes TopMetal1] {
    if { [lindex $pin 0] == $net && [inside $box [lindex $pin 1]] } {
      set covered 1
      break
    }
  }
  foreach obstruction [entries $obstructions TopMetal1] {
    if { [inside $box $obstruction] } {
      set covered 1
      break
    }
  }
  if { !$covered } {
    lappend exposed "[expr { $net == "" ? "obstruction" : $net }] [box_text $box]"
  }
}
if { [dict exists $signal_layers TopMetal1] } {
  lappend exposed "signal wiring"
}
verdict [expr { ![llength $exposed] }] \
  "[llength [entries $metal TopMetal1]] TopMetal1 shapes of $level under its supply pins[expr { [llength $exposed] ? ", open: [some $exposed]" : "" }]"

# TopMetal2 belongs to the chip
set taken [expr { [dict exists $used TopMetal2] ? "taken by $level" : "" }]
set drawn [llength [shapes_on TopMetal2]]
verdict [expr { $taken == "" && $drawn == 0 }] \
  "TopMetal2 free[expr { $taken != "" ? ", $taken" : "" }][expr { $drawn ? ", $drawn shapes in the abstract" : "" }]"

# supply pins
set supply_pins {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set off {}
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] == "TopMetal1" } {
        incr count
      } else {
        dict incr off [[$box getTechLayer] getName]
      }
    }
  }
  lappend supply_pins "[$mterm getName] $type"
  set text [join [lmap {layer number} $off { expr { "$number on $layer" } }] ", "]
  verdict [expr { $count > 0 && ![dict size $off] }] \
    "[$mterm getName] ($type) on TopMetal1 alone, $count shapes[expr { [dict size $off] ? ", and $text" : "" }]"
}
verdict [expr { "VDD POWER" in $supply_pins && "VSS GROUND" in $supply_pins }] "supply pins [join $supply_pins {, }]"

# the partition's straps map onto themselves under MY
if { $::env(ABSTRACT_LEVEL) == "partition" } {
  set unmatched {}
  foreach pin [entries $pin_shapes TopMetal1] {
    lassign $pin name box
    lassign $box x_low y_low x_high y_high
    if { [list $name [list [expr { $width - $x_high }] $y_low [expr { $width - $x_low }] $y_high]] ni [entries $pin_shapes TopMetal1] } {
      lappend unmatched "$name at [box_text $box]"
    }
  }
  verdict [expr { ![llength $unmatched] }] \
    "[llength [entries $pin_shapes TopMetal1]] TopMetal1 straps symmetric about the vertical centre line[expr { [llength $unmatched] ? ", without a mirror image: [some $unmatched]" : "" }]"
}

# edge and span of each group of signal pins, as {edge low high} along the edge
proc edges_of { box } {
  lassign $box x_low y_low x_high y_high
  set edges {}
  if { $x_low <= 0 } { lappend edges west }
  if { $x_high >= $::width } { lappend edges east }
  if { $y_low <= 0 } { lappend edges south }
  if { $y_high >= $::height } { lappend edges north }
  return $edges
}

set groups {}
if { $::env(ABSTRACT_LEVEL) == "partition" } {
  dict set groups * [list east 0 [expr { $height / 2 }] "signal pins" "its south half, at the corner that faces the crossbar"]
} else {
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $::env(ABSTRACT_PARTITION) } {
      lappend partitions $inst
    }
  }
  if { [llength $partitions] != 4 } {
    puts "ERROR [llength $partitions] instances of $::env(ABSTRACT_PARTITION), four expected"
    exit 2
  }
  set centre_x [expr { ($die_left + $die_right) / 2 }]
  set centre_y [expr { ($die_bottom + $die_top) / 2 }]
  foreach inst $partitions {
    lassign [box_of [$inst getBBox]] left bottom right top
    set side [expr { $left < $centre_x ? "west" : "east" }]
    set row [expr { $bottom < $centre_y ? "south" : "north" }]
    dict set outline $side $row [list [expr { $left - $die_left }] [expr { $bottom - $die_bottom }] \
      [expr { $right - $die_left }] [expr { $top - $die_bottom }]]
  }
  foreach side {west east} {
    set channel_low [lindex [dict get $outline $side south] 3]
    set channel_high [lindex [dict get $outline $side north] 1]
    dict set channel $side [list $channel_low $channel_high]
  }
  set column_low [expr { max([lindex [dict get $outline west south] 2], [lindex [dict get $outline west north] 2]) }]
  set column_high [expr { min([lindex [dict get $outline east south] 0], [lindex [dict get $outline east north] 0]) }]
  dict set groups row_* [list west {*}[dict get $channel west] "row stream pins" "the west channel's mouth"]
  dict set groups vox_* [list east {*}[dict get $channel east] "voxel stream pins" "the east channel's mouth"]
  dict set groups * [list south $column_low $column_high "AXI, clock, reset and test pins" "the centre column"]
}

set members {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$mterm getName]
  foreach pattern [dict keys $groups] {
    if { [string match $pattern $name] } {
      dict lappend members $pattern $mterm
      break
    }
  }
}

set wrong_layers {}
foreach pattern [dict keys $groups] {
  lassign [dict get $groups $pattern] edge low high what where
  set astray {}
  set layers {}
  set span {}
  set terms [entries $members $pattern]
  foreach mterm $terms {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        dict incr layers [$layer getName]
        lassign [box_of $box] x_low y_low x_high y_high
        set edges [edges_of [box_of $box]]
        if { $edge in {west east} } {
          set along [list $y_low $y_high]
          set direction HORIZONTAL
        } else {
          set along [list $x_low $x_high]
          set direction VERTICAL
        }
        if { $edges != [list $edge] || [lindex $along 0] < $low || [lindex $along 1] > $high } {
          lappend astray "$name at [box_text [box_of $box]] on [expr { [llength $edges] ? [join $edges { and }] : "no" }] edge"
        }
        if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] >= [$top_metal1 getRoutingLevel] \
            || [$layer getDirection] != $direction } {
          lappend wrong_layers "$name on [$layer getName] at the $edge edge"
        }
        lappend span {*}$along
      }
    }
  }
  set range [expr { [llength $span] ? "[microns [tcl::mathfunc::min {*}$span]] to [microns [tcl::mathfunc::max {*}$span]] um" : "none" }]
  set on [join [lmap {layer number} $layers { expr { "$layer $number" } }] {, }]
  verdict [expr { [llength $terms] && ![llength $astray] }] \
    "[llength $terms] $what on the $edge edge within [microns $low] to [microns $high] um ($where), at $range on $on[expr { [llength $astray] ? ", astray: [some $astray]" : "" }]"
}
verdict [expr { ![llength $wrong_layers] }] \
  "signal pins on routing layers under TopMetal1 that run into their edges[expr { [llength $wrong_layers] ? ", not so: [some $wrong_layers]" : "" }]"

# the top's straps continue the partitions' own, which are the partitions' supply pins
if { $::env(ABSTRACT_LEVEL) != "partition" } {
  set partition [[lindex $partitions 0] getMaster]
  set off {}
  set straps {}
  set pitches {}
  foreach net {VDD VSS} {
    set tracks {}
    set starts {}
    foreach mpin [[$partition findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "TopMetal1" } {
          lappend starts [$box xMin]
          foreach inst $partitions {
            lassign [placed $inst [box_of $box]] x_low y_low x_high y_high
            lappend tracks [list [expr { $x_low - $die_left }] [expr { $x_high - $die_left }]]
          }
        }
      }
    }
    set starts [lsort -integer -unique $starts]
    set steps [lsort -unique [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] { expr { $b - $a } }]]
    if { [llength $steps] != 1 } {
      puts "ERROR $::env(ABSTRACT_PARTITION)'s $net straps on TopMetal1 have no single pitch: [some [lmap step $steps { microns $step }]]"
      exit 2
    }
    set pitch [lindex $steps 0]
    lappend pitches [microns $pitch]
    set count 0
    foreach pin [entries $pin_shapes TopMetal1] {
      lassign $pin name box
      if { $name != $net } {
        continue
      }
      incr count
      lassign $box x_low y_low x_high y_high
      set on 0
      foreach track $tracks {
        lassign $track track_low track_high
        if { $x_high - $x_low == $track_high - $track_low && ($x_low - $track_low) % $pitch == 0 } {
          set on 1
          break
        }
      }
      if { !$on || $y_high - $y_low <= $x_high - $x_low } {
        lappend off "$net at [box_text $box]"
      }
    }
    lappend straps "$net $count"
  }
  verdict [expr { ![llength $off] }] \
    "TopMetal1 straps ([join $straps {, }]) on the partitions' strap tracks, pitch [join [lsort -unique $pitches] { and }] um[expr { [llength $off] ? ", off: [some $off]" : "" }]"
}

if { $failures } {
  puts "abstract report: FAIL, $failures failures"
  exit 1
}
puts "abstract report: PASS"
