proc skew_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# each chain cell out: its output net's loads join its input net. gives the joined nets that remain.
proc skew_join { names } {
  set block [ord::get_db_block]
  set joined {}
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [skew_loads $output] {
      $load disconnect
      $load connect $input
    }
    odb::dbNet_destroy $output
    odb::dbInst_destroy $inst
    lappend joined [$input getName]
  }
  return [lsort -unique [lmap name $joined { expr { [$block findNet $name] ne "NULL" ? $name : [continue] } }]]
}
