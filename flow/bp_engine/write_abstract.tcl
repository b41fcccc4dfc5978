# every layer that the top uses is obstructed over the whole outline, and abstract_bands.py then opens
# the reserved Metal5 bands and TopMetal1, which carries the supply pins alone
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(OBJECTS_DIR)/bp_engine_abstract.lef

# TopMetal1 metal outside the supply pins stays blocked once TopMetal1 is opened: the short straps that
# pdngen adds beside the row-store macros, off the strap tracks, are wires of the grid but not pins
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set blocked [open $::env(OBJECTS_DIR)/bp_engine_abstract_blocked.txt w]
set count 0
foreach net {VDD VSS} {
  set pins {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set inside 0
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        puts $blocked [format "TopMetal1 %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        incr count
      }
    }
  }
}
close $blocked
utl::report "TopMetal1 supply shapes outside the supply pins, kept as obstructions: $count"
