set db [ord::get_db]
set slice [$db findMaster bp_slice]
set sram [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set core_site [$lib findSite CoreSite] }
}
set site [$core_site getWidth]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
set site_width [expr {$site / double($dbu)}]
set band_pitch 45.36

set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# the channel tops the partition up to whole Metal5 band periods (918.54 + 34.02 = 21 x 45.36), so the
# north partitions' origin lies on the band grid as well as the south ones' at the die origin.
set channel [expr {ceil($slice_height / $band_pitch - 1e-6) * $band_pitch - $slice_height}]

# the east partitions (MY) must carry their TopMetal1 straps on the west partitions' strap tracks. with
# VDD straps at offset o and pitch p and width w inside a partition of width W, their x origin x satisfies
# x = 2o + w - W (mod p). take the first such origin on the site grid that leaves the centre column
# at least 800 um wide.
set straps {}
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] ne "POWER"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 2} { error "bp_slice abstract has fewer than two VDD straps on TopMetal1" }
lassign [lindex $straps 0] strap_low strap_high
set strap_pitch [expr {[lindex $straps 1 0] - $strap_low}]
set residue [expr {(2 * $strap_low + ($strap_high - $strap_low) - [$slice getWidth]) % $strap_pitch}]
set east_origin ""
set start [expr {([$slice getWidth] + 800 * $dbu + $site - 1) / $site * $site}]
for {set x $start} {$x < $start + 20 * $strap_pitch} {incr x $site} {
  if {($x - $residue) % $strap_pitch == 0} { set east_origin $x; break }
}
if {$east_origin eq ""} { error "no east partition origin on the site grid matches the TopMetal1 strap pitch" }

set ::engine(dbu) $dbu
set ::engine(band_pitch) $band_pitch
set ::engine(row_height) $row_height
set ::engine(site_width) $site_width
set ::engine(slice_width) $slice_width
set ::engine(slice_height) $slice_height
set ::engine(sram_width) $sram_width
set ::engine(sram_height) $sram_height
set ::engine(channel) $channel
set ::engine(east_origin) [expr {$east_origin / double($dbu)}]
set ::engine(north_origin) [expr {$slice_height + $channel}]
set ::engine(die_width) [expr {$::engine(east_origin) + $slice_width}]
set ::engine(die_height) [expr {2 * $slice_height + $channel}]
set ::engine(column_low) $slice_width
set ::engine(column_high) $::engine(east_origin)

# the core leaves a row at the south and north edges, so that no rail or via crosses the outline and the rows
# stay on the partitions' row grid in the channels
set ::env(DIE_AREA) "0 0 $::engine(die_width) $::engine(die_height)"
set ::env(CORE_AREA) "0 $row_height $::engine(die_width) [expr {$::engine(die_height) - $row_height}]"
utl::report "die $::env(DIE_AREA), channel $channel, centre column [expr {$::engine(column_high) - $::engine(column_low)}]"
