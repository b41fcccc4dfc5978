# antennas with margin
# the flow's own repair placed a diode against a padded flop, and a net near the limit after global routing can
# break it once routed, so this repair replaces the flow's, leaves a margin, and legalizes the diodes with the
# padding in force, the diodes padded too
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas
global_connect
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# clock trunk routed alone on Metal4 and Metal5 in a session of its own, and put into this one (trunk_route.tcl)
source $::env(RULES_DIR)/trunk_route.tcl
trunk_route_apart
