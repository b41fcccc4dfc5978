name,figure,value
bp_engine,bench_updates_per_cycle,8
bp_engine,cell_area_um2,359445
bp_engine,core_area_um2,7.20609e+06
bp_engine,die_area_um2,7.23532e+06
bp_engine,excepted_endpoints,0
bp_engine,exceptions,2
bp_engine,hold_slack_ns,0.032345
bp_engine,period_ns,8.6806
bp_engine,power_mw,122.627
bp_engine,setup_slack_ns,0.194943
bp_engine,synth_cells,11130
bp_engine,timed_endpoints,12838
bp_engine,wire_length_um,1.5747e+06
bp_engine_eco,bench_updates_per_cycle,8
bp_engine_eco,cell_area_um2,360476
bp_engine_eco,core_area_um2,7.20609e+06
bp_engine_eco,die_area_um2,7.23532e+06
bp_engine_eco,excepted_endpoints,0
bp_engine_eco,exceptions,2
bp_engine_eco,hold_slack_ns,0.052145
bp_engine_eco,period_ns,8.6806
bp_engine_eco,power_mw,122.597
bp_engine_eco,setup_slack_ns,0.15339
bp_engine_eco,synth_cells,11103
bp_engine_eco,timed_endpoints,12820
bp_engine_eco,wire_length_um,1.59226e+06
bp_slice,bench_updates_per_cycle,8
bp_slice,cell_area_um2,405286
bp_slice,core_area_um2,1.40156e+06
bp_slice,die_area_um2,1.40735e+06
bp_slice,excepted_endpoints,0
bp_slice,exceptions,4
bp_slice,hold_slack_ns,0.082099
bp_slice,period_ns,8.6806
bp_slice,power_mw,26.9676
bp_slice,setup_slack_ns,0.501057
bp_slice,synth_cells,19883
bp_slice,timed_endpoints,11402
bp_slice,wire_length_um,1.07694e+06
