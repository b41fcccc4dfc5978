proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  if {![llength $names]} { error "no port matches $patterns" }
  return $names
}

# row stream at the west mouth and voxel stream at the east mouth of the channels, one row clear of the partitions
set mouth_low [expr {$::engine(slice_height) + $::engine(row_height)}]
set mouth_high [expr {$::engine(north_origin) - $::engine(row_height)}]
set_io_pin_constraint -pin_names [port_names {row_*}] -region left:$mouth_low-$mouth_high
set_io_pin_constraint -pin_names [port_names {vox_*}] -region right:$mouth_low-$mouth_high

# clock in the middle of the centre column's south edge, the rest of the south ports either side of it
set column_centre [expr {round(($::engine(column_low) + $::engine(column_high)) / 2 / 0.48) * 0.48}]
# a pin is placed by its centre, so it stands half its length above the edge to lie inside the outline
place_pin -pin_name clk -layer Metal2 -location "$column_centre 0.5" -pin_size {0.2 1.0}
set south_low [expr {$::engine(column_low) + 40}]
set south_high [expr {$::engine(column_high) - 40}]
set_io_pin_constraint -pin_names [port_names {s_axi_* rst_n axi_rst_n axi_clk_en scan_en test_mode scan_in* scan_out*}] \
  -region bottom:$south_low-$south_high
