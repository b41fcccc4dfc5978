read_db $::env(ECO_IMAGE_ODB)

# cells of the south strip without their wiring, the cells that the ECO removed or added highlighted
proc eco_image {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set block [ord::get_db_block]
  set list [open $::env(ECO_IMAGE_CELLS) r]
  set count 0
  foreach name [split [read $list] \n] {
    if { $name ne "" && [$block findInst $name] ne "NULL" } {
      gui::highlight_inst $name 0
      incr count
    }
  }
  close $list
  save_image -area $::env(ECO_IMAGE_AREA) -width 2400 $::env(ECO_IMAGE_PNG)
  puts "$::env(ECO_IMAGE_PNG): $count cells highlighted"
}

gui::show "eco_image" false
