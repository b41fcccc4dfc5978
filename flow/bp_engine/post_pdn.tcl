# the partitions' supply straps are their TopMetal1 pins, and must continue the column's strap pattern.
# each becomes a top strap and pin of its net, crossing the channel rails. over a partition that keeps
# TopMetal1 to itself (an obstruction there) the strap spans only the channel and meets the pins' ends.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set column {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] < [$die dy] / 2} continue
      lappend column [list $net [$box xMin] [$box getDX]]
    }
  }
}
set vdd_lows [lsort -integer [lmap strap $column {expr {[lindex $strap 0] eq "VDD" ? [lindex $strap 1] : [continue]}}]]
set pitch [expr {[lindex $vdd_lows 1] - [lindex $vdd_lows 0]}]
set pattern {}
foreach strap $column {
  lassign $strap net low width
  dict set pattern $net $width [expr {$low % $pitch}] 1
}
set straps {}
set span [list [$die yMin] [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bp_slice"} continue
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $layer} { set span {} }
  }
  set bbox [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach net {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set low [expr {$mirrored ? [$bbox xMax] - [$box xMax] : [$bbox xMin] + [$box xMin]}]
        dict set straps [list $net $low [expr {$low + [$box getDX]}]] 1
      }
    }
  }
}
if {![llength $span]} {
  set span [list [$die yMax] [$die yMin]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bp_slice"} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMin]} { lset span 1 [expr {max([lindex $span 1], [$box yMin])}] }
    if {[$box yMax] < [$die yMax]} { lset span 0 [expr {min([lindex $span 0], [$box yMax])}] }
  }
}
lassign $span strap_low strap_high
foreach strap [dict keys $straps] {
  lassign $strap net low high
  if {![dict exists $pattern $net [expr {$high - $low}] [expr {$low % $pitch}]]} {
    error "partition $net strap at x [expr {$low / 1000.0}] is off the top's strap pattern"
  }
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $layer $low $strap_low $high $strap_high STRIPE
  set bpin [odb::dbBPin_create [lindex [[$block findNet $net] getBTerms] 0]]
  odb::dbBox_create $bpin $layer $low $strap_low $high $strap_high
  $bpin setPlacementStatus FIRM
}
utl::report "partition straps joined: [dict size $straps]"

# straps to the south and north edges
source $::env(RULES_DIR)/supply_outline.tcl
utl::report "TopMetal1 straps taken to the outline: [supply_straps_to_outline TopMetal1]"

# supply pins on TopMetal1 only, on the strap tracks
# pdngen also makes pins of the Metal1 rails that end on the die's edge in the channels, some of them in the
# same pin as TopMetal1 straps, and of the short TopMetal1 straps that it adds beside the row-store macros,
# off the strap tracks. the chip connects over the straps on the partitions' tracks, so each supply's pin is
# built again from its TopMetal1 boxes on those tracks alone; the other shapes stay as wires.
foreach net {VDD VSS} {
  set bterm [lindex [[$block findNet $net] getBTerms] 0]
  set boxes {}
  set dropped 0
  set off_track 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} {
        incr dropped
      } elseif {![dict exists $pattern $net [$box getDX] [expr {[$box xMin] % $pitch}]]} {
        incr off_track
      } else {
        lassign [supply_strap_span [$box yMin] [$box yMax]] y_low y_high
        lappend boxes [list [$box xMin] $y_low [$box xMax] $y_high]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  utl::report "$net pin: [llength $boxes] TopMetal1 boxes, $off_track off the strap tracks and $dropped on other layers left out"
}

# rails under the bands
source $::env(RULES_DIR)/rules_metal5_bands.tcl
source $::env(RULES_DIR)/rail_bridges.tcl
rail_bridges_build
metal5_bands_obstruct

# grid checks
set outside [supply_outside_outline]
if {$outside > 0} { error "$outside supply shapes cross the outline" }
if {[metal5_bands_check] > 0} { error "the power grid enters the reserved Metal5 bands" }
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
