# clock trunk rule at double width and double spacing on Metal4 and Metal5, from the technology LEF
set ::trunk_ndr_name trunk_2w2s
set ::trunk_ndr_layers {Metal4 Metal5}

proc trunk_ndr_create { } {
  set block [ord::get_db_block]
  if { [$block findNonDefaultRule $::trunk_ndr_name] != "NULL" } {
    return
  }
  set tech [[ord::get_db] getTech]
  set widths {}
  set spacings {}
  foreach name $::trunk_ndr_layers {
    set layer [$tech findLayer $name]
    lappend widths $name [ord::dbu_to_microns [expr { 2 * [$layer getWidth] }]]
    lappend spacings $name [ord::dbu_to_microns [expr { 2 * [$layer getSpacing] }]]
  }
  create_ndr -name $::trunk_ndr_name -width $widths -spacing $spacings
  utl::info FLW 961 "$::trunk_ndr_name: widths $widths, spacings $spacings"
}

# trunk nets on the rule, kept on Metal4 and Metal5
# the global router has no layer range for a single net, only for the clock nets that drive no register,
# which on a built tree are the trunk nets, so the range goes through set_routing_layers -clock.
# the range lives in the session, so call this again in every session that routes.
proc trunk_ndr_assign { nets } {
  trunk_ndr_create
  set block [ord::get_db_block]
  foreach name $nets {
    if { [$block findNet $name] == "NULL" } {
      utl::error FLW 962 "trunk net $name not found"
    }
    assign_ndr -ndr $::trunk_ndr_name -net $name
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock [lindex $::trunk_ndr_layers 0]-[lindex $::trunk_ndr_layers end]
  utl::info FLW 963 "[llength $nets] trunk nets on $::trunk_ndr_name"
}

# clock nets whose loads all pass the clock on, through buffers, inverters or clock gates, so the trunk of a
# built tree without the leaf nets that reach registers or macros. The constraints must be read.
proc trunk_ndr_nets { } {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] $net
  }
  set trunk {}
  dict for {name net} $clock_nets {
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      incr loads
      set passes 0
      foreach output [[$iterm getInst] getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" && [dict exists $clock_nets [[$output getNet] getName]] } {
          set passes 1
        }
      }
      if { !$passes } {
        incr sinks
      }
    }
    if { $loads > 0 && $sinks == 0 } {
      lappend trunk $name
    }
  }
  return $trunk
}

# trunk cells clear of the supply stacks
# the rails' via stacks under each TopMetal1 strap block Metal2 to Metal4 above a cell's pins, and a trunk pin
# under them reaches Metal4 only by a jog on Metal2 or Metal3. Each trunk cell that overlaps a strap column moves
# sideways to the nearer side, and the next legalization settles it there. The constraints must be read.
proc trunk_cells_clear_of_stacks { } {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu 1.0]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1" } {
          lappend columns [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
        }
      }
    }
  }

  set cells {}
  foreach name [trunk_ndr_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] == "CORE" && [$inst getPlacementStatus] == "PLACED" } {
        dict set cells [$inst getName] $inst
      }
    }
  }

  set moved 0
  dict for {name inst} $cells {
    set box [$inst getBBox]
    foreach column $columns {
      lassign $column left right
      if { [$box xMax] <= $left || [$box xMin] >= $right } {
        continue
      }
      lassign [$inst getLocation] x y
      if { [$box xMax] - $left < $right - [$box xMin] } {
        set x [expr { $left - [$box getDX] }]
      } else {
        set x $right
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  utl::info FLW 964 "trunk cells moved clear of the supply stacks: $moved of [dict size $cells]"
}

# trunk shapes off the trunk layers
# a Metal1 to Metal3 shape of a trunk net is a via's landing when it touches vias at one position only, holds
# that position, and is no larger than the vias' enclosures or the layer's minimum area asks for. every other
# such shape, a jog between two via positions or a wire away from a via, is a fault.
proc trunk_shapes { wire } {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set box [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getVia]
        }
        set x [$point getX]
        set y [$point getY]
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if { [$layer getType] eq "ROUTING" } {
            lappend shapes [list landing [$layer getName] [expr { [$via_box xMin] + $x }] [expr { [$via_box yMin] + $y }] \
              [expr { [$via_box xMax] + $x }] [expr { [$via_box yMax] + $y }] $x $y]
          }
        }
      } else {
        lappend shapes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # patches, which the path iterator skips: each is an offset from the point that opens its path
  set rects {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 0x1F) == 14 } {
      lappend rects [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
        [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set x 0
  set y 0
  set index 0
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE } {
      set layer [[$decoder getLayer] getName]
    } elseif { $op == $::odb::dbWireDecoder_JUNCTION } {
      set layer ""
    } elseif { $op == $::odb::dbWireDecoder_POINT } {
      lassign [$decoder getPoint] x y
    } elseif { $op == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint_ext] x y
    } elseif { $op == $::odb::dbWireDecoder_RECT } {
      lassign [lindex $rects $index] x1 y1 x2 y2
      incr index
      if { $layer eq "" } {
        error "a patch after a junction on [[$wire getNet] getName] has no layer"
      }
      lappend shapes [list patch $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
    }
  }
  if { $index != [llength $rects] } {
    error "[[$wire getNet] getName]: [llength $rects] patches stored, $index decoded"
  }
  return $shapes
}

proc trunk_landing_faults { net } {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [expr { max(1, [$tech getManufacturingGrid]) }]
  set shapes [trunk_shapes [$net getWire]]
  set faults {}
  foreach shape $shapes {
    lassign $shape kind layer_name x_low y_low x_high y_high
    if { $kind eq "landing" || $layer_name in $::trunk_ndr_layers } {
      continue
    }
    set where "$layer_name [format {(%.3f %.3f) (%.3f %.3f)} [expr { $x_low / double($dbu) }] [expr { $y_low / double($dbu) }] \
      [expr { $x_high / double($dbu) }] [expr { $y_high / double($dbu) }]]"

    # vias whose landing on this layer touches the shape
    set positions {}
    set bound {}
    foreach other $shapes {
      lassign $other other_kind other_layer a_low b_low a_high b_high via_x via_y
      if { $other_kind ne "landing" || $other_layer ne $layer_name } {
        continue
      }
      if { $a_high < $x_low || $a_low > $x_high || $b_high < $y_low || $b_low > $y_high } {
        continue
      }
      dict set positions "$via_x $via_y" 1
      if { $bound eq {} } {
        set bound [list $a_low $b_low $a_high $b_high]
      } else {
        lassign $bound c_low d_low c_high d_high
        set bound [list [expr { min($a_low, $c_low) }] [expr { min($b_low, $d_low) }] \
          [expr { max($a_high, $c_high) }] [expr { max($b_high, $d_high) }]]
      }
    }
    if { [dict size $positions] == 0 } {
      lappend faults "$kind on $where away from any via"
      continue
    }
    if { [dict size $positions] > 1 } {
      lappend faults "$kind on $where joins [dict size $positions] via positions"
      continue
    }
    lassign [lindex [dict keys $positions] 0] via_x via_y
    if { $via_x < $x_low || $via_x > $x_high || $via_y < $y_low || $via_y > $y_high } {
      lappend faults "$kind on $where beside its via"
      continue
    }

    # no larger than the landing or the layer's minimum area
    lassign $bound c_low d_low c_high d_high
    set width [expr { min($x_high - $x_low, $y_high - $y_low) }]
    set length [expr { max($x_high - $x_low, $y_high - $y_low) }]
    set landing_length [expr { max($c_high - $c_low, $d_high - $d_low) }]
    set layer [$tech findLayer $layer_name]
    set area_length 0
    if { [$layer hasArea] && $width > 0 } {
      set area [expr { [$layer getArea] * $dbu * $dbu }]
      set area_length [expr { int(ceil($area / double($width) / $grid)) * $grid }]
    }
    if { $length > max($landing_length, $area_length) + $grid } {
      lappend faults "$kind on $where reaches [format %.3f [expr { ($length - max($landing_length, $area_length)) / double($dbu) }]] um\
        beyond its via's landing"
    }
  }
  return $faults
}
