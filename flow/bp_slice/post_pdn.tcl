source $::env(RULES_DIR)/rules_metal5_bands.tcl
source $::env(RULES_DIR)/rail_bridges.tcl
source $::env(RULES_DIR)/supply_outline.tcl

# rails under the bands
rail_bridges_build
metal5_bands_obstruct

# straps to the south and north edges
utl::info FLW 953 "TopMetal1 straps taken to the outline: [supply_straps_to_outline TopMetal1]"

# supply pins on TopMetal1 only
# pdngen also makes pins of the Metal1 rails and Metal5 straps that end on the die edge, and the top connects over TopMetal1
set block [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "TopMetal1" } {
        lassign [supply_strap_span [$box yMin] [$box yMax]] y_low y_high
        lappend boxes [list [$box xMin] $y_low [$box xMax] $y_high]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin $top_layer {*}$box
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 952 "$net pins: [llength $boxes] TopMetal1 straps"
}

# grid checks
set outside [supply_outside_outline]
if { $outside > 0 } {
  utl::error FLW 954 "$outside supply shapes cross the outline"
}
if { [metal5_bands_check] > 0 } {
  utl::error FLW 951 "the power grid enters the reserved Metal5 bands"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
