# nets on the trunk rule
proc trunk_route_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && [$rule getName] eq $::trunk_ndr_name } {
      lappend nets $net
    }
  }
  return $nets
}

# trunk nets off their layers, for the log: wires below Metal4 beyond a via's landing (rules_trunk_ndr.tcl)
proc trunk_route_faults { } {
  set faults 0
  set shapes 0
  set unrouted 0
  foreach net [trunk_route_nets] {
    if { [$net getWire] eq "NULL" } {
      incr unrouted
      continue
    }
    set found [llength [trunk_landing_faults $net]]
    if { $found } {
      incr faults
      incr shapes $found
    }
  }
  return [list $faults [llength [trunk_route_nets]] $shapes $unrouted]
}

proc trunk_route_report { stage } {
  lassign [trunk_route_faults] faults count shapes unrouted
  utl::report "trunk nets after $stage: $faults of $count off their layers ($shapes shapes beyond a via's landing),\
    $unrouted unrouted"
  return $faults
}

# trunk pins over an antenna limit
proc trunk_route_antenna_pins { names report } {
  check_antennas -report_file $report
  set pins {}
  set net ""
  set pin ""
  set ch [open $report r]
  while { [gets $ch line] >= 0 } {
    if { [regexp {^Net:\s+(\S+)} $line -> name] } {
      set net $name
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { [string match "*VIOLATED*" $line] && $net in $names && $pin ne "" } {
      if { [list $net $pin] ni $pins } {
        lappend pins [list $net $pin]
      }
    }
  }
  close $ch
  return $pins
}

# trunk antenna diodes
# placed from check_antennas on the detailed routes, since repair_antennas works from the global routes here,
# which put a 190-sink trunk net under the limit that its detailed route breaks
# the top's balancing cells stand beside the loads that they delay, so a sg13g2_buf_1 among them ends a long
# Metal4 wire with a gate of 0.18 um2. diodes beside two of them stayed over the limit through every round in
# engine-route-17 (ratios 260 and 301 against 200), as the router joined the diodes over Metal5. such a cell is
# made a sg13g2_buf_4 (0.31 um2 of gate) instead, and the nets at both its pins are routed again.
proc trunk_route_antennas { report rounds } {
  set block [ord::get_db_block]
  set names {}
  foreach net [trunk_route_nets] {
    lappend names [$net getName]
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set larger [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set pins [trunk_route_antenna_pins $names $report]
    utl::report "trunk antenna check, round $round: [llength $pins] pins over a limit"
    if { [llength $pins] == 0 } {
      return $added
    }
    set diodes {}
    set nets {}
    foreach entry $pins {
      lassign $entry net_name pin_name
      set net [$block findNet $net_name]
      set iterm [$block findITerm $pin_name]
      if { $iterm eq "NULL" } {
        utl::error FLW 971 "trunk antenna repair: pin $pin_name not found"
      }
      set inst [$iterm getInst]
      if { [string match clk_pad* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1" } {
        $inst swapMaster $larger
        lappend diodes $inst
        lappend ::trunk_route_swapped $inst
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { [$other isOutputSignal] && $other_net ne "NULL" && $other_net ni $nets && [$other_net getWire] ne "NULL" } {
            lappend nets $other_net
          }
        }
        if { $net ni $nets } {
          lappend nets $net
        }
        utl::report "trunk antenna repair: [$inst getName] made a sg13g2_buf_4"
        continue
      }
      set diode [odb::dbInst_create $block $master trunk_diode_$added]
      incr added
      lassign [$inst getLocation] x y
      $diode setOrient [$inst getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
      if { $net ni $nets } {
        lappend nets $net
      }
    }
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
      if { $inst ni $diodes && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt -verbose 1
  }
  set pins [trunk_route_antenna_pins $names $report]
  if { [llength $pins] } {
    utl::warn FLW 972 "[llength $pins] trunk pins over an antenna limit after $rounds rounds of diodes"
  }
  return $added
}

# the trunk is routed alone on Metal4 and Metal5, in a session of its own. with every layer open, the detailed
# router joins trunk cells a few microns apart by a direct Metal3 wire whatever guides and costs the nets carry,
# and it keeps the layer range of its first run in a session.
proc trunk_route_alone { wires_file diodes_file } {
  set block [ord::get_db_block]
  set trunk [trunk_route_nets]
  set ::trunk_route_swapped {}

  # other nets' guides set aside
  set saved {}
  foreach net [$block getNets] {
    if { $net in $trunk } {
      continue
    }
    foreach guide [$net getGuides] {
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
  }
  set range [lindex $::trunk_ndr_layers 0]-[lindex $::trunk_ndr_layers end]
  set_routing_layers -signal $range -clock $range
  detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt -verbose 1
  set diodes [trunk_route_antennas $::env(REPORTS_DIR)/5_1_trunk_antennas.log 3]
  set violations [detailed_route_num_drvs]

  # guides put back
  foreach entry $saved {
    lassign $entry net layer via_layer box congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
  set faults [trunk_route_report "routing alone on $range"]
  utl::report "trunk nets routed alone: [llength $trunk], router violations $violations, diodes $diodes"
  if { $violations > 0 } {
    utl::error FLW 973 "the trunk nets routed alone have $violations router violations"
  }
  if { $faults > 0 } {
    utl::error FLW 974 "the trunk nets routed alone have $faults nets off their layers"
  }
  trunk_wires_write $trunk $wires_file
  set ch [open $diodes_file w]
  puts $ch "# antenna diodes of the clock trunk nets, and balancing cells made larger, written by trunk_route_alone (trunk_route.tcl)"
  foreach inst [$block getInsts] {
    if { [string match trunk_diode_* [$inst getName]] || $inst in $::trunk_route_swapped } {
      puts $ch [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [[[$inst findITerm A] getNet] getName]]
    }
  }
  close $ch
}

# trunk routed apart
proc trunk_route_apart { } {
  set block [ord::get_db_block]
  set ::env(TRUNK_ODB) $::env(RESULTS_DIR)/5_1_trunk_in.odb
  set ::env(TRUNK_WIRES) $::env(RESULTS_DIR)/5_1_trunk_wires.tcl
  set ::env(TRUNK_DIODES) $::env(RESULTS_DIR)/5_1_trunk_diodes.tcl
  set ::env(TRUNK_PADDED) [padded_masters]
  file delete -force $::env(TRUNK_WIRES) $::env(TRUNK_DIODES)
  write_db $::env(TRUNK_ODB)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(RULES_DIR)/trunk_route_run.tcl \
    > $::env(LOG_DIR)/5_1_trunk.log 2>@1
  file delete -force $::env(TRUNK_ODB)
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set ch [open $::env(TRUNK_DIODES) r]
  set count 0
  while { [gets $ch line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    lassign $line name master_name x y orient net_name
    set master [[ord::get_db] findMaster $master_name]
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      $inst swapMaster $master
      $inst setOrient $orient
      $inst setLocation $x $y
      utl::report "trunk antenna repair: $name made a $master_name"
      continue
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$block findNet $net_name]
    incr count
  }
  close $ch
  global_connect
  check_placement -verbose
  trunk_wires_load $::env(TRUNK_WIRES) "routed apart, with $count diodes"
  lassign [trunk_route_faults] faults
  if { $faults > 0 } {
    utl::error FLW 981 "the trunk nets routed apart have $faults nets off their layers"
  }
}

# patch offsets from the raw wire data
proc trunk_hold_patches { wire } {
  set rects {}
  set n [$wire length]
  for { set i 0 } { $i < $n } { incr i } {
    # WOP_RECT and its four offsets
    if { ([$wire getOpcode $i] & 0x1F) == 14 } {
      lappend rects [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
        [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
    }
  }
  return $rects
}

# wire ops by name
proc trunk_hold_ops { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 975 "trunk hold: net [$net getName] has no routed wire"
  }
  set rects [trunk_hold_patches $wire]
  set rect_idx 0
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  while { 1 } {
    set op [$dec next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list PATH [$dec getWireType] [[$dec getLayer] getName] -]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list JUNCTION [$dec getWireType] [$dec getJunctionValue] -]
      } \
      $::odb::dbWireDecoder_SHORT {
        lappend ops [list SHORT [$dec getWireType] [$dec getJunctionValue] [[$dec getLayer] getName] -]
      } \
      $::odb::dbWireDecoder_VWIRE {
        lappend ops [list VWIRE [$dec getWireType] [$dec getJunctionValue] [[$dec getLayer] getName] -]
      } \
      $::odb::dbWireDecoder_RULE {
        set last [lindex $ops end]
        lset ops end [lreplace $last end end [[[$dec getRule] getNonDefaultRule] getName]]
      } \
      $::odb::dbWireDecoder_POINT {
        lappend ops [list POINT [$dec getJunctionId] {*}[$dec getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list POINT_EXT [$dec getJunctionId] {*}[$dec getPoint_ext]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend ops [list VIA [$dec getJunctionId] [[$dec getVia] getName]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list TECH_VIA [$dec getJunctionId] [[$dec getTechVia] getName]]
      } \
      $::odb::dbWireDecoder_RECT {
        if { $rect_idx >= [llength $rects] } {
          utl::error FLW 976 "trunk hold: net [$net getName] has more patches decoded than stored"
        }
        lappend ops [list RECT {*}[lindex $rects $rect_idx]]
        incr rect_idx
      } \
      $::odb::dbWireDecoder_ITERM {
        set iterm [$dec getITerm]
        lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend ops [list BTERM [[$dec getBTerm] getName]]
      } \
      default {
        utl::error FLW 977 "trunk hold: net [$net getName] has the unknown wire op $op"
      }
  }
  if { $rect_idx != [llength $rects] } {
    utl::error FLW 978 "trunk hold: net [$net getName] has [llength $rects] patches stored, $rect_idx decoded"
  }
  return $ops
}

# shapes of a routed wire
proc trunk_hold_shapes { net ops } {
  set shapes {}
  set it [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $it begin [$net getWire]
  while { [$it getNextPath $path] } {
    while { [$it getNextShape $pshape] } {
      set box [$pshape cget -shape]
      set point [$pshape cget -point]
      if { [$box isVia] } {
        set tech_via [$box getTechVia]
        if { $tech_via ne "NULL" } {
          lappend shapes [list TECH_VIA [$tech_via getName] [$point getX] [$point getY]]
        } else {
          lappend shapes [list VIA [[$box getVia] getName] [$point getX] [$point getY]]
        }
      } else {
        lappend shapes [list RECT [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # patches, missed by the path iterator
  set layer ""
  set x 0
  set y 0
  foreach op $ops {
    switch -- [lindex $op 0] {
      PATH {
        set layer [lindex $op 2]
      }
      SHORT -
      VWIRE {
        set layer [lindex $op 3]
      }
      POINT -
      POINT_EXT {
        set x [lindex $op 2]
        set y [lindex $op 3]
      }
      JUNCTION {
        utl::error FLW 979 "trunk hold: net [$net getName] has a junction, which is not handled"
      }
      RECT {
        lassign $op - x1 y1 x2 y2
        lappend shapes [list RECT $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
      }
    }
  }
  return $shapes
}

# the trunk is held as special wiring while the rest is routed: the detailed router reads a routed net with a
# non-default rule back at the default width, and keeps special wiring as it is.
proc trunk_hold { file { nets {} } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if { ![llength $nets] } {
    set nets [trunk_route_nets]
    trunk_route_report "routing, before the hold"
  }
  trunk_wires_write $nets $file
  foreach net $nets {
    set ops [trunk_hold_ops $net]
    set shapes [trunk_hold_shapes $net $ops]
    odb::dbWire_destroy [$net getWire]

    # guides and access points dropped: the router stops on a guide of a special net (DRT-0218), and its
    # writer on a stale access point
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      switch -- [lindex $shape 0] {
        RECT {
          lassign $shape - layer x1 y1 x2 y2
          # a shape type other than NONE, so that the router reads the box without end extensions
          set direction [expr { ($x2 - $x1) >= ($y2 - $y1) ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL }]
          odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE $direction
        }
        TECH_VIA {
          lassign $shape - via x y
          odb::dbSBox_create $swire [$tech findVia $via] $x $y STRIPE
        }
        VIA {
          lassign $shape - via x y
          odb::dbSBox_create $swire [$block findVia $via] $x $y STRIPE
        }
      }
    }
  }
  utl::report "trunk nets held as special wiring: [llength $nets]"
}

# wires saved op for op
proc trunk_wires_write { nets file } {
  set ch [open $file w]
  puts $ch "# routed wires of the clock trunk nets, op for op, written by trunk_wires_write (trunk_route.tcl)"
  foreach net $nets {
    puts $ch [list [$net getName] [trunk_hold_ops $net]]
  }
  close $ch
}

# saved wires encoded again
proc trunk_wires_load { file label } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ch [open $file r]
  set count 0
  while { [gets $ch line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    lassign $line name ops
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 980 "trunk wires: net $name not found"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    array unset junction
    foreach op $ops {
      switch -- [lindex $op 0] {
        PATH -
        JUNCTION -
        SHORT -
        VWIRE {
          set kind [lindex $op 0]
          set type [lindex $op 1]
          set layer "NULL"
          if { $kind ne "JUNCTION" } {
            set layer [$tech findLayer [lindex $op [expr { $kind eq "PATH" ? 2 : 3 }]]]
          }
          set rule {}
          if { [lindex $op end] ne "-" } {
            set ndr [$block findNonDefaultRule [lindex $op end]]
            lappend rule [$ndr getLayerRule $layer]
          }
          switch -- $kind {
            PATH { $enc newPath $layer $type {*}$rule }
            JUNCTION { $enc newPath $junction([lindex $op 2]) $type {*}$rule }
            SHORT { $enc newPathShort $junction([lindex $op 2]) $layer $type {*}$rule }
            VWIRE { $enc newPathVirtualWire $junction([lindex $op 2]) $layer $type {*}$rule }
          }
        }
        POINT {
          lassign $op - id x y
          set junction($id) [$enc addPoint $x $y]
        }
        POINT_EXT {
          lassign $op - id x y ext
          set junction($id) [$enc addPoint $x $y $ext]
        }
        VIA {
          lassign $op - id via
          set junction($id) [$enc addVia [$block findVia $via]]
        }
        TECH_VIA {
          lassign $op - id via
          set junction($id) [$enc addTechVia [$tech findVia $via]]
        }
        RECT {
          lassign $op - x1 y1 x2 y2
          $enc addRect $x1 $y1 $x2 $y2
        }
        ITERM {
          lassign $op - inst mterm
          $enc addITerm [[$block findInst $inst] findITerm $mterm]
        }
        BTERM {
          $enc addBTerm [$block findBTerm [lindex $op 1]]
        }
      }
    }
    $enc end
    incr count
  }
  close $ch
  utl::report "trunk nets $label: $count"
  return $count
}

# special wiring replaced by the saved wires
proc trunk_release { file } {
  trunk_wires_load $file "released from special wiring"
  trunk_route_report "routing, after the hold"
}
