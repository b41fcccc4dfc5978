source $::env(RULES_DIR)/rules_padding.tcl

# stream port buffers at their pins
# global placement pulls each stream port's buffer to the skid registers 1.5 mm inside the channel, and the
# chip's driver then sees the whole channel wire. each buffer goes to its pin, so that the chip sees one
# buffer's input or output, and the resizer repeats the channel wire behind it. a dont-touch buffer would stop
# the resizer from buffering the wire into an output buffer (RSZ-3006), so the buffers stay free to resize.
set port_buffer_master sg13g2_buf_4
set block [ord::get_db_block]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $port_buffer_master]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(row|vox)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  set ends {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend ends $iterm
  }
  set buffer [[lindex $ends 0] getInst]
  if {[llength $ends] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "port [$bterm getName] has no buffer of its own"
  }
  set pin [$bterm getBBox]
  lappend buffers [list $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# rows that reach each edge, by height
proc edge_rows {x} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x} { lappend rows [list [$box yMin] [$box yMax] [$row getOrient]] }
  }
  return [lsort -integer -index 0 -unique $rows]
}

# each buffer in the row nearest its pin, the next free site from the edge
set placed 0
foreach side {west east} {
  set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  set rows [edge_rows [expr {$side eq "west" ? $edge + $site : $edge - $site}]]
  if {![llength $rows]} { error "no row reaches the $side edge" }
  set next {}
  foreach entry [lsort -integer -index 2 $buffers] {
    lassign $entry inst pin_x pin_y
    if {($side eq "west") != ($pin_x < ([$die xMin] + [$die xMax]) / 2)} continue
    set best ""
    foreach row $rows {
      set distance [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$row] }
    }
    lassign $best distance row_low row_high orient
    set offset [expr {[dict exists $next $row_low] ? [dict get $next $row_low] : $site}]
    dict set next $row_low [expr {$offset + [$master getWidth] + $site}]
    $inst swapMaster $master
    $inst setOrient $orient
    if {$side eq "west"} {
      $inst setLocation [expr {$edge + $offset}] $row_low
    } else {
      $inst setLocation [expr {$edge - $offset - [$master getWidth]}] $row_low
    }
    $inst setPlacementStatus PLACED
    incr placed
  }
}
if {$placed != [llength $buffers]} { error "placed $placed of [llength $buffers] stream port buffers" }
utl::report "stream port buffers at their pins: $placed, $port_buffer_master"
