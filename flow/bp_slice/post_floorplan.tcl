source $::env(RULES_DIR)/rules_metal5_bands.tcl
source $::env(RULES_DIR)/scan.tcl

# rows half a row off the die's grid
# the floorplan snaps the core to whole rows from the origin and would drop a row for the half-row margins, so
# the 242 rows and the core are laid again from the margin that the settings give
set block [ord::get_db_block]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_bottom [expr {int([ord::microns_to_dbu $core_bottom])}]
set core_top [expr {int([ord::microns_to_dbu $core_top])}]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count [expr {($core_top - $core_bottom) / [$site getHeight]}]
set site_count [expr {[$die dx] / [$site getWidth]}]
for {set index 0} {$index < $row_count} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$index $site [$die xMin] [expr {$core_bottom + $index * [$site getHeight]}] \
    $orient HORIZONTAL $site_count [$site getWidth]
}
$block setCoreArea [odb::new_Rect [$die xMin] $core_bottom [$die xMax] [expr {$core_bottom + $row_count * [$site getHeight]}]]
utl::report "$row_count rows from y [ord::dbu_to_microns $core_bottom] um"

# manufacturability bands
metal5_bands_obstruct

# scan flops
# swapped ahead of the power grid and placement, as scan replacement on this kit fails once the grid is built
scan_swap_flops sg13g2_sdfrbp_1 scan_en
