# one corner a session, as with several loaded the fast view gets the slow corner's clock-to-output
set corner $::env(ENGINE_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(PROJECT_DIR)/flow/constraints/bp_engine_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name bp_engine_$corner -cell_name bp_engine $::env(RESULTS_DIR)/bp_engine_$corner.lib
