source $::env(RULES_DIR)/rules_metal5_bands.tcl
source $::env(RULES_DIR)/scan.tcl

set failures 0
proc verdict { ok text } {
  global failures
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    return ""
  }
  return [string trim $::env($name)]
}

proc near { a b } {
  return [expr { abs($a - $b) < 1e-6 }]
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
# the placed partition, or the globally placed database that CHECK_ODB names
set placed $::env(RESULTS_DIR)/3_place.odb
set legalized 1
if { [info exists ::env(CHECK_ODB)] } {
  set placed $::env(CHECK_ODB)
  set legalized 0
}
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# settings
verdict [expr { [setting MAX_ROUTING_LAYER] == "Metal5" }] "MAX_ROUTING_LAYER is Metal5 ([setting MAX_ROUTING_LAYER])"
verdict [expr { [setting SLICE_SRAM_ORIENT] == "R0" }] "tile memories set to R0 ([setting SLICE_SRAM_ORIENT])"
set die_setting [setting DIE_AREA]
set core_setting [setting CORE_AREA]
set margin [expr { $row_height / 2 }]
verdict [expr { [llength $die_setting] == 4 && [llength $core_setting] == 4 && [lrange $die_setting 0 1] == {0 0} &&
  [near [lindex $core_setting 0] 0] && [near [lindex $core_setting 1] $margin] &&
  [near [lindex $core_setting 2] [lindex $die_setting 2]] && [near [lindex $core_setting 3] [expr { [lindex $die_setting 3] - $margin }]] }] \
  "core is the die from the origin less half a row at the south and north edges ($die_setting / $core_setting)"
verdict [near [setting SLICE_HEIGHT] [expr { 243 * $row_height }]] "height is 243 rows ([setting SLICE_HEIGHT] um)"
set pitches [expr { [setting SLICE_WIDTH] / [setting SLICE_STRAP_PITCH] }]
set sites [expr { [setting SLICE_WIDTH] / $site_width }]
verdict [expr { [near $pitches [expr { round($pitches) }]] && [near $sites [expr { round($sites) }]] }] \
  "width is whole strap pitches and sites ([setting SLICE_WIDTH] um, $pitches pitches)"

# outline
set margin_dbu [ord::microns_to_dbu $margin]
verdict [expr { [$die xMin] == [$core xMin] && [$core yMin] - [$die yMin] == $margin_dbu && [$die xMax] == [$core xMax] && [$die yMax] - [$core yMax] == $margin_dbu }] \
  "core is the die less half a row at the south and north edges in the database"
verdict [near [ord::dbu_to_microns [$die dy]] [expr { 243 * $row_height }]] "database height is 243 rows"
set row_count [llength [lsort -unique [lmap row [$block getRows] { set y [[$row getBBox] yMin] }]]]
verdict [expr { $row_count == 242 }] "242 rows of cells ($row_count)"

# utilization
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / $dbu }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [$master getWidth] / double($dbu) * [$master getHeight] / $dbu }]
}
set utilization [expr { 100.0 * $used / $core_area }]
verdict [expr { abs($utilization - 50.0) <= 5.0 }] [format "utilization %.1f%% against the 50%% target (within 5 points)" $utilization]

# tile memories
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $sram_master } {
    lappend srams $inst
  }
}
verdict [expr { [llength $srams] == 2 }] "two $sram_master instances ([llength $srams])"
set west ""
set east ""
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr { [$inst getOrient] == "R0" && [$inst getOrient] == [setting SLICE_SRAM_ORIENT] }] \
    "$name placed [$inst getOrient], set to [setting SLICE_SRAM_ORIENT], required R0"
  verdict [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] "$name fixed ([$inst getPlacementStatus])"
  verdict [expr { [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }] \
    "$name inside the die"
  verdict [expr { [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 }] "$name on the 0.005 um manufacturing grid"
  verdict [expr { [$box yMax] == [$die yMax] }] "$name along the north edge"
  if { [string match *u_tile_sram_0* $name] } {
    set west $box
  } elseif { [string match *u_tile_sram_1* $name] } {
    set east $box
  }
}
verdict [expr { $west != "" && $east != "" && [$west xMax] <= [$east xMin] }] "u_tile_sram_0 west of u_tile_sram_1, no overlap"

# keep-outs
set halo [setting SLICE_MACRO_HALO]
verdict [expr { $halo != "" && $halo >= 10.0 }] "macro halo set ($halo um)"
set halo_dbu [ord::microns_to_dbu [expr { $halo == "" ? 0 : $halo }]]
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $halo_dbu }]
  set y1 [expr { [$box yMin] - $halo_dbu }]
  set x2 [expr { [$box xMax] + $halo_dbu }]
  set y2 [expr { [$box yMax] + $halo_dbu }]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMax] > $x1 && [$r xMin] < $x2 && [$r yMax] > $y1 && [$r yMin] < $y2 } {
      incr intruders
    }
  }
  # cells are judged only once legalized, since global placement lets them overlap anything
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] || !$legalized } {
      continue
    }
    set b [$other getBBox]
    if { [$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2 } {
      incr intruders
    }
  }
}
verdict [expr { $intruders == 0 }] "no row or legalized cell inside a macro keep-out ($intruders)"

# pins
# every signal pin and the clock on the east edge, on Metal3 or on Metal5 outside the bands, near the south end
set span [ord::microns_to_dbu [setting SLICE_PIN_SPAN]]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set ok [expr { [llength [$bterm getBPins]] > 0 }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_east [expr { [$box xMax] == [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMin] < [$die yMin] + $span }]
      set in_band 0
      foreach band [metal5_bands] {
        lassign $band y_low y_high
        if { [$box yMax] > $y_low && [$box yMin] < $y_high } {
          set in_band 1
        }
      }
      if { !$on_east || $layer ni {Metal3 Metal5} || ($layer == "Metal5" && $in_band) } {
        set ok 0
      }
    }
  }
  if { !$ok } {
    lappend misplaced [$bterm getName]
  }
}
verdict [expr { $signal_pins > 0 && [llength $misplaced] == 0 }] \
  "$signal_pins signal pins on the east edge within [setting SLICE_PIN_SPAN] um of the south end, on Metal3 or Metal5 outside the bands ([llength $misplaced] off: [lrange $misplaced 0 5])"

# scan
set plain 0
foreach inst [$block getInsts] {
  if { [scan_is_plain_flop [$inst getMaster]] } {
    incr plain
  }
}
set flops [llength [scan_flops]]
verdict [expr { $plain == 0 && $flops > 0 }] "every flop is a scan flop ($flops scan, $plain plain)"
set stray 0
foreach inst [scan_flops] {
  if { [scan_driving_port [$inst findITerm SCE]] != "scan_en" } {
    incr stray
  }
}
verdict [expr { $stray == 0 }] "every scan enable driven from scan_en ($stray not)"
set chains [scan_trace_chains 4 scan_in scan_out]
set sizes [lmap chain $chains { llength $chain }]
set total [tcl::mathop::+ {*}$sizes]
verdict [expr { [llength [lsearch -all -exact $sizes 0]] == 0 }] "four chains present ($sizes)"
verdict [expr { $total == $flops }] "chains hold every scan flop ($total of $flops)"
set mean [expr { $total / 4.0 }]
set spread [expr { $mean > 0 ? ([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) / $mean : 1 }]
verdict [expr { $spread <= 0.05 }] [format "chains balanced within 5%% of a quarter (spread %.1f%%)" [expr { 100 * $spread }]]

# Metal5 bands
verdict [expr { [metal5_bands_check] == 0 }] "Metal5 band obstructions at [llength [metal5_bands]] bands, no supply metal inside"

puts "$failures failures"
if { $failures > 0 } {
  exit 1
}
