source $::env(RULES_DIR)/rules_metal5_bands.tcl

# files by their path in the checkout
set root [pwd]/

if { ![file exists $::env(OUTLINE_ODB)] } {
  puts "ERROR no database [string map [list $root {}] $::env(OUTLINE_ODB)]"
  exit 2
}
read_db $::env(OUTLINE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "outline report of [$block getName] from [string map [list $root {}] $::env(OUTLINE_ODB)]"

proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

proc box_of { shape } {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc area { box } {
  lassign $box x_low y_low x_high y_high
  return [expr { [microns [expr { $x_high - $x_low }]] * [microns [expr { $y_high - $y_low }]] }]
}

proc overlap { a_low a_high b_low b_high } {
  return [expr { min($a_high, $b_high) - max($a_low, $b_low) }]
}

lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
set core [box_of [$block getCoreArea]]

# utilization: standard cells and macros over the core, fill, decap and taps aside
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area [box_of [$inst getBBox]]] }]
    incr macros
  } elseif { [$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    set cell_area [expr { $cell_area + [area [box_of [$inst getBBox]]] }]
    incr cells
  }
}
set core_area [area $core]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "core %.0f um2, %d cells of %.0f um2, %d macros of %.0f um2" $core_area $cells $cell_area $macros $macro_area]
if { $cells == 0 } {
  puts "ERROR no standard cell in the database"
  exit 2
}

# pins, supply wiring and cells within the outline, cells by their pin shapes (the supply rails among them)
proc outside_die { box } {
  lassign $box x_low y_low x_high y_high
  return [expr { $x_low < $::die_left || $y_low < $::die_bottom || $x_high > $::die_right || $y_high > $::die_top }]
}
set across {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [outside_die [box_of $box]] } {
        lappend across "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [outside_die [box_of $box]] } {
        lappend across "[$net getName] wire"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [outside_die [box_of [$inst getBBox]]] } {
    lappend across "[$inst getName]"
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [outside_die [box_of [$iterm getBBox]]] } {
      lappend across "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set names [lsort -unique $across]
verdict [expr { ![llength $across] }] \
  "every pin, supply wire and cell inside the outline[expr { [llength $across] ? ", [llength $across] shapes across it: [join [lrange $names 0 4] {, }][expr { [llength $names] > 5 ? " and [expr { [llength $names] - 5 }] more" : "" }]" : "" }]"

if { $::env(OUTLINE_LEVEL) == "partition" } {
  verdict [expr { $utilization >= 45.0 && $utilization <= 50.5 }] \
    [format "utilization %.2f%% against 50%%, within 45%% to 50.5%%" $utilization]
} else {
  puts [format "utilization %.2f%%, not judged at the top" $utilization]

  # outline aspect
  set width [microns [expr { $die_right - $die_left }]]
  set height [microns [expr { $die_top - $die_bottom }]]
  set aspect [expr { $width / $height }]
  verdict [expr { $aspect >= 1.8 && $aspect <= 2.3 }] [format "die %.2f x %.2f um, aspect %.3f within 1.8 to 2.3" $width $height $aspect]

  # partitions, and the top's own macros
  set partitions {}
  set others {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { [[$inst getMaster] getName] == $::env(OUTLINE_PARTITION) } {
      dict set partitions [$inst getName] $inst
    } else {
      lappend others [box_of [$inst getBBox]]
    }
  }
  if { [dict size $partitions] != 4 } {
    puts "ERROR [dict size $partitions] instances of $::env(OUTLINE_PARTITION), four expected"
    exit 2
  }
  set names [lsort [dict keys $partitions]]
  foreach name $names {
    set inst [dict get $partitions $name]
    dict set outline $name [box_of [$inst getBBox]]
    lassign [dict get $outline $name] x_low y_low x_high y_high
    puts [format "%s %s at (%.2f %.2f), %.2f x %.2f um" $name [$inst getOrient] [microns $x_low] [microns $y_low] \
      [microns [expr { $x_high - $x_low }]] [microns [expr { $y_high - $y_low }]]]
  }

  # channels between facing partitions; a gap that holds the top's macros is the centre column
  foreach a $names {
    foreach b $names {
      if { [string compare $a $b] >= 0 } {
        continue
      }
      lassign [dict get $outline $a] a_left a_bottom a_right a_top
      lassign [dict get $outline $b] b_left b_bottom b_right b_top
      if { [overlap $a_left $a_right $b_left $b_right] > 0 } {
        set gap [expr { max($a_bottom, $b_bottom) - min($a_top, $b_top) }]
        set strip [list [expr { max($a_left, $b_left) }] [expr { min($a_top, $b_top) }] \
          [expr { min($a_right, $b_right) }] [expr { max($a_bottom, $b_bottom) }]]
      } elseif { [overlap $a_bottom $a_top $b_bottom $b_top] > 0 } {
        set gap [expr { max($a_left, $b_left) - min($a_right, $b_right) }]
        set strip [list [expr { min($a_right, $b_right) }] [expr { max($a_bottom, $b_bottom) }] \
          [expr { max($a_left, $b_left) }] [expr { min($a_top, $b_top) }]]
      } else {
        continue
      }
      if { $gap < 0 } {
        verdict 0 [format "%s and %s overlap by %.2f um" $a $b [microns [expr { -$gap }]]]
        continue
      }
      lassign $strip strip_left strip_bottom strip_right strip_top
      set between 0
      foreach box [concat $others [dict values $outline]] {
        lassign $box left bottom right top
        if { [overlap $left $right $strip_left $strip_right] > 0 && [overlap $bottom $top $strip_bottom $strip_top] > 0 } {
          incr between
        }
      }
      if { $between } {
        puts [format "%s and %s are %.2f um apart across %d macros, the centre column" $a $b [microns $gap] $between]
      } else {
        verdict [expr { $gap <= 40 * $dbu }] [format "channel between %s and %s %.2f um wide, at most 40 um" $a $b [microns $gap]]
      }
    }
  }

  # partition origins and bands on the die's Metal5 band grid, the north row nine rows above the south one
  set pitch [[metal5_band_layer] getPitch]
  set band_width [expr { $::metal5_band_tracks * $pitch }]
  set band_period [expr { $::metal5_band_period_tracks * $pitch }]
  set channel [expr { 9 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set centre [expr { ($die_bottom + $die_top) / 2 }]
  set south_origin ""
  foreach name $names {
    set bottom [lindex [dict get $outline $name] 1]
    if { $bottom < $centre && ($south_origin == "" || $bottom < $south_origin) } {
      set south_origin $bottom
    }
  }
  if { $south_origin == "" } {
    puts "ERROR no partition in the south half of the die"
    exit 2
  }
  foreach name $names {
    set inst [dict get $partitions $name]
    lassign [dict get $outline $name] left bottom right top
    set height [expr { $top - $bottom }]
    if { $bottom < $centre } {
      verdict [expr { ($bottom - $die_bottom) % $band_period == 0 }] \
        [format "%s south, origin y %.2f um on the %.2f um band grid" $name [microns [expr { $bottom - $die_bottom }]] [microns $band_period]]
    } else {
      verdict [expr { $bottom == $south_origin + $height + $channel }] \
        [format "%s north, origin y %.2f um, the south origin %.2f um plus %.2f and %.2f um" $name [microns $bottom] \
          [microns $south_origin] [microns $height] [microns $channel]]
    }
    set orient [$inst getOrient]
    if { $orient ni {R0 MY MX R180} } {
      verdict 0 "$name placed $orient, its bands would run across"
      continue
    }
    set off {}
    for { set start 0 } { $start < $height } { incr start $band_period } {
      if { $orient in {R0 MY} } {
        set low [expr { $bottom + $start }]
      } else {
        set low [expr { $top - $start - min($band_width, $height - $start) }]
      }
      if { ($low - $die_bottom) % $band_period != 0 } {
        lappend off [format %.2f [microns $low]]
      }
    }
    verdict [expr { [llength $off] == 0 }] \
      "$name placed $orient, its bands on the die's grid[expr { [llength $off] ? ", off at y $off um" : "" }]"
  }
}

if { $failures } {
  puts "outline report: FAIL, $failures failures"
  exit 1
}
puts "outline report: PASS"
