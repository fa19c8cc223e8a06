name,figure,value
cherkasy_reg-base,bench_fit_cycles,683
cherkasy_reg-base,bench_tile_cycles,36646
cherkasy_reg-base,cell_area_um2,2.06368e+06
cherkasy_reg-base,core_area_um2,4.99456e+06
cherkasy_reg-base,die_area_um2,5.11854e+06
cherkasy_reg-base,excepted_endpoints,12
cherkasy_reg-base,exceptions,9
cherkasy_reg-base,hold_slack_ns,0.061771
cherkasy_reg-base,max_delays_ns,4
cherkasy_reg-base,period_ns,8
cherkasy_reg-base,power_mw,123.214
cherkasy_reg-base,setup_slack_ns,0.888271
cherkasy_reg-base,synth_cells,100052
cherkasy_reg-base,timed_endpoints,93072
cherkasy_reg-base,wire_length_um,6.92312e+06
cherkasy_reg-eco1,bench_fit_cycles,683
cherkasy_reg-eco1,bench_tile_cycles,36646
cherkasy_reg-eco1,cell_area_um2,2.06411e+06
cherkasy_reg-eco1,core_area_um2,4.99456e+06
cherkasy_reg-eco1,die_area_um2,5.11854e+06
cherkasy_reg-eco1,excepted_endpoints,12
cherkasy_reg-eco1,exceptions,9
cherkasy_reg-eco1,hold_slack_ns,0.061776
cherkasy_reg-eco1,max_delays_ns,4
cherkasy_reg-eco1,period_ns,8
cherkasy_reg-eco1,power_mw,123.229
cherkasy_reg-eco1,setup_slack_ns,0.888271
cherkasy_reg-eco1,synth_cells,100153
cherkasy_reg-eco1,timed_endpoints,93082
cherkasy_reg-eco1,wire_length_um,6.92515e+06
cherkasy_reg-eco2,bench_fit_cycles,683
cherkasy_reg-eco2,bench_tile_cycles,36646
cherkasy_reg-eco2,cell_area_um2,2.06444e+06
cherkasy_reg-eco2,core_area_um2,4.99456e+06
cherkasy_reg-eco2,die_area_um2,5.11854e+06
cherkasy_reg-eco2,excepted_endpoints,12
cherkasy_reg-eco2,exceptions,9
cherkasy_reg-eco2,hold_slack_ns,0.061784
cherkasy_reg-eco2,max_delays_ns,4
cherkasy_reg-eco2,period_ns,8
cherkasy_reg-eco2,power_mw,123.239
cherkasy_reg-eco2,setup_slack_ns,0.888271
cherkasy_reg-eco2,synth_cells,100358
cherkasy_reg-eco2,timed_endpoints,93093
cherkasy_reg-eco2,wire_length_um,6.92845e+06
cherkasy_reg-eco3,bench_fit_cycles,683
cherkasy_reg-eco3,bench_tile_cycles,36646
cherkasy_reg-eco3,cell_area_um2,2.07572e+06
cherkasy_reg-eco3,core_area_um2,4.99456e+06
cherkasy_reg-eco3,die_area_um2,5.11854e+06
cherkasy_reg-eco3,excepted_endpoints,12
cherkasy_reg-eco3,exceptions,9
cherkasy_reg-eco3,hold_slack_ns,0.06228
cherkasy_reg-eco3,max_delays_ns,4
cherkasy_reg-eco3,period_ns,8
cherkasy_reg-eco3,power_mw,123.13
cherkasy_reg-eco3,setup_slack_ns,0.888033
cherkasy_reg-eco3,synth_cells,100450
cherkasy_reg-eco3,timed_endpoints,92935
cherkasy_reg-eco3,wire_length_um,7.14498e+06
cherkasy_reg-eco4,bench_fit_cycles,683
cherkasy_reg-eco4,bench_tile_cycles,36646
cherkasy_reg-eco4,cell_area_um2,2.07572e+06
cherkasy_reg-eco4,core_area_um2,4.99456e+06
cherkasy_reg-eco4,die_area_um2,5.11854e+06
cherkasy_reg-eco4,excepted_endpoints,12
cherkasy_reg-eco4,exceptions,9
cherkasy_reg-eco4,hold_slack_ns,0.062284
cherkasy_reg-eco4,max_delays_ns,4
cherkasy_reg-eco4,period_ns,8
cherkasy_reg-eco4,power_mw,123.13
cherkasy_reg-eco4,setup_slack_ns,0.888033
cherkasy_reg-eco4,synth_cells,100303
cherkasy_reg-eco4,timed_endpoints,92935
cherkasy_reg-eco4,wire_length_um,7.14518e+06
cherkasy_reg_143,bench_fit_cycles,683
cherkasy_reg_143,bench_tile_cycles,36646
cherkasy_reg_143,cell_area_um2,2.05994e+06
cherkasy_reg_143,core_area_um2,4.99456e+06
cherkasy_reg_143,die_area_um2,5.11854e+06
cherkasy_reg_143,excepted_endpoints,12
cherkasy_reg_143,exceptions,9
cherkasy_reg_143,hold_slack_ns,0.059564
cherkasy_reg_143,max_delays_ns,3.5
cherkasy_reg_143,period_ns,7
cherkasy_reg_143,power_mw,139.496
cherkasy_reg_143,setup_slack_ns,0.339355
cherkasy_reg_143,synth_cells,100376
cherkasy_reg_143,timed_endpoints,93093
cherkasy_reg_143,wire_length_um,6.61463e+06
