proc skew_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# the point at which a routed wire comes down to a pin on Metal1: the detailed router's wires name no pins
proc skew_access { ops iterm } {
  set box [$iterm getBBox]
  set layer ""
  foreach op $ops {
    switch -- [lindex $op 0] {
      PATH { set layer [lindex $op 2] }
      POINT - POINT_EXT { lassign [lrange $op 2 3] x y }
      TECH_VIA - VIA {
        if { $layer eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          return [list $x $y]
        }
        set layer ""
      }
    }
  }
  return {}
}
