# one corner a session, as with several loaded the fast view gets the slow corner's clock-to-output
set corner $::env(ENGINE_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(PROJECT_DIR)/flow/constraints/bp_engine_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set view $::env(RESULTS_DIR)/bp_engine_$corner.lib
write_timing_model -library_name bp_engine_$corner -cell_name bp_engine $view

# write_timing_model picks the earliest and latest clk sink by the latency plus a partition's internal clock
# latency, but writes the latency to the sink alone. the clock tree paths are rewritten with the whole latency
# from report_clock_latency, as OpenSTA gives no Tcl query for the internal part.
sta::with_output_to_variable report { report_clock_latency -include_internal_latency -clocks clk -digits 5 }
set paths {}
foreach line [split $report \n] {
  if {[regexp {^(rise|fall) -> \1$} $line -> edge]
      || [regexp {^[-0-9.]+ +network latency (\S+)$} $line -> early_pin]
      || [regexp {^ +[-0-9.]+ network latency (\S+)$} $line -> late_pin]
      || [regexp {^(Clock clk| +min +max|[-0-9.]+ +[-0-9.]+ (source|internal clock) latency|-+| +[-0-9.]+ skew|)$} $line]} {
    continue
  }
  if {![regexp {^([-0-9.]+) +([-0-9.]+) latency$} $line -> early late]} {
    utl::error FLW 990 "clock latency report of clk, line not read: $line"
  }
  dict set paths $edge [list $early $late]
  utl::info FLW 991 "clk $edge: earliest $early ns at $early_pin, latest $late ns at $late_pin, partitions' internal latency included"
}
if {[lsort [dict keys $paths]] ne {fall rise}} {
  utl::error FLW 990 "clock latency report of clk has no rise and fall latency"
}

# clock tree paths of clk in the view
set channel [open $view]
set text [read $channel]
close $channel
set start [string first "    pin(\"clk\") \{\n" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0 || [regexp -all {_clock_tree_path;} $text] != 2} {
  utl::error FLW 992 "$view does not hold exactly the two clock tree paths of clk"
}
set clock_pin [string range $text $start $end]
foreach type {min max} index {0 1} {
  set pattern [format {(%s_clock_tree_path;\n +cell_rise\(scalar\) \{\n +values\(")[-0-9.]+("\);\n +\}\n +cell_fall\(scalar\) \{\n +values\(")[-0-9.]+("\);)} $type]
  set values [format {\1%s\2%s\3} [lindex [dict get $paths rise] $index] [lindex [dict get $paths fall] $index]]
  if {![regsub $pattern $clock_pin $values clock_pin]} {
    utl::error FLW 993 "$view has no $type clock tree path in the clk pin"
  }
}
set channel [open $view w]
puts -nonewline $channel [string replace $text $start $end $clock_pin]
close $channel
