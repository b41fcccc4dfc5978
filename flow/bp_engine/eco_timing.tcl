# one corner and mode of a routed top, read as sign-off does: its extraction at the corner's capacitance scale
set corner $::env(ECO_TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_ODB)
read_spef $::env(ECO_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

proc eco_worst { delay } {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}
proc eco_total { delay } {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set total [expr { $total + [get_property $path slack] }]
  }
  return $total
}
set line [format "%-6s %-6s %-5s setup %7.3f ns (total %8.3f), hold %7.3f ns (total %8.3f)," \
  $::env(ECO_TIMING_LABEL) $::env(ECO_TIMING_MODE) $corner [eco_worst max] [eco_total max] [eco_worst min] \
  [eco_total min]]
append line " slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
set out [open $::env(ECO_TIMING_OUT) a]
puts $out $line
close $out
puts $line

# the worst paths from the new counter and into the read data registers
proc eco_pins { pattern pin } {
  set pins {}
  foreach cell [get_cells -filter "ref_name == sg13g2_sdfrbp_1" $pattern] {
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
  }
  return $pins
}
set ::eco_counter [eco_pins *row_waits_counter* Q]
set ::eco_read [eco_pins u_axi_regs/s_axi_rdata* D]
set paths $::env(ECO_TIMING_PATHS)
file delete $paths
foreach delay {max min} {
  if { [llength $::eco_counter] } {
    report_checks -path_delay $delay -through $::eco_counter -format full_clock_expanded >> $paths
  }
  report_checks -path_delay $delay -to $::eco_read -format full_clock_expanded >> $paths
}
