foreach lib $::env(RULES_LIBS) {
  read_liberty $lib
}
read_db $::env(SOURCE_ODB)
source $::env(RULES_DIR)/rules_trunk_ndr.tcl
source $::env(RULES_DIR)/trunk_route.tcl

# the first trunk net by name with a via down to Metal3
set block [ord::get_db_block]
set chosen ""
foreach net [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [trunk_route_nets]] {
  set ops [trunk_hold_ops $net]
  set x ""
  foreach op $ops {
    switch -- [lindex $op 0] {
      POINT - POINT_EXT { lassign [lrange $op 2 3] x y }
      TECH_VIA - VIA {
        if { [string match -nocase "*via3*" [lindex $op 2]] && $x ne "" } {
          set chosen $net
          break
        }
      }
    }
  }
  if { $chosen ne "" } {
    break
  }
}
if { $chosen eq "" } {
  puts "ERROR no trunk net with a Metal3 landing"
  exit 1
}

# a Metal3 wire of 1.2 um from that landing, on the trunk net alone
set length [ord::microns_to_dbu 1.2]
lappend ops [list PATH ROUTED Metal3 -] [list POINT jog1 $x $y] [list POINT jog2 [expr { $x + $length }] $y]
set file $::env(BAD_NET).wires
set stream [open $file w]
puts $stream [list [$chosen getName] $ops]
close $stream
trunk_wires_load $file "with a Metal3 jog"
write_db $::env(BAD_ODB)
set stream [open $::env(BAD_NET) w]
puts $stream [$chosen getName]
close $stream
puts "[$chosen getName]: Metal3 wire of 1.2 um from ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
