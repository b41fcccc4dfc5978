# every layer that the top uses is obstructed over the whole outline, and abstract_bands.py then opens
# the reserved Metal5 bands and TopMetal1, which carries the supply pins alone
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(OBJECTS_DIR)/bp_engine_abstract.lef
