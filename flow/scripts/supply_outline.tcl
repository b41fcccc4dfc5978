# supply straps and pins within the outline
# pdngen ends a TopMetal1 strap at the via stack of the last rail, short of the edge or past it. each strap
# that ends within a few rows of the south or north edge is taken exactly to that edge, so that every supply
# pin touches the edge and none overlaps what abuts the block.
proc supply_strap_span { y_low y_high } {
  set die [[ord::get_db_block] getDieArea]
  set reach [ord::microns_to_dbu 8.0]
  if { $y_low < [$die yMin] + $reach } {
    set y_low [$die yMin]
  }
  if { $y_high > [$die yMax] - $reach } {
    set y_high [$die yMax]
  }
  return [list $y_low $y_high]
}

proc supply_straps_to_outline { layer_name } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set changed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set redo {}
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] < [$die dy] / 4 } {
          continue
        }
        set span [supply_strap_span [$box yMin] [$box yMax]]
        if { $span ne [list [$box yMin] [$box yMax]] } {
          lappend redo [list $box [$box xMin] [$box xMax] {*}$span [$box getWireShapeType]]
        }
      }
      foreach entry $redo {
        lassign $entry box x_low x_high y_low y_high shape
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high $shape
        incr changed
      }
    }
  }
  return $changed
}

# supply wires, vias and pins that cross the outline
proc supply_outside_outline { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outside 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
          incr outside
        }
      }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
            incr outside
          }
        }
      }
    }
  }
  return $outside
}
