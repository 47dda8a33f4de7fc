name,figure,value
cpr,bench_carrier_loop_cycles,11
cpr,bench_symbols_per_cycle,16
cpr,cell_area_um2,10912.6
cpr,core_area_um2,23025.7
cpr,die_area_um2,24434.2
cpr,excepted_endpoints,6560
cpr,exceptions,20
cpr,hold_slack_ns,0.000825
cpr,max_delays_ns,14.8889
cpr,period_ns,0.888889
cpr,power_mw,141.289
cpr,setup_slack_ns,0.000426
cpr,synth_cells,82002
cpr,timed_endpoints,30170
cpr,wire_length_um,361237
cpr_acq,bench_acquisition_pilots,13
cpr_acq,bench_carrier_loop_cycles,11
cpr_acq,bench_symbols_per_cycle,16
cpr_acq,cell_area_um2,11865.5
cpr_acq,core_area_um2,23025.7
cpr_acq,die_area_um2,24434.2
cpr_acq,excepted_endpoints,6688
cpr_acq,exceptions,20
cpr_acq,hold_slack_ns,0.001809
cpr_acq,max_delays_ns,14.8889
cpr_acq,period_ns,0.888889
cpr_acq,power_mw,143.273
cpr_acq,setup_slack_ns,0.002003
cpr_acq,synth_cells,90861
cpr_acq,timed_endpoints,31002
cpr_acq,wire_length_um,402422
cpr_eco,bench_carrier_loop_cycles,11
cpr_eco,bench_symbols_per_cycle,16
cpr_eco,cell_area_um2,10912.6
cpr_eco,core_area_um2,23025.7
cpr_eco,die_area_um2,24434.2
cpr_eco,excepted_endpoints,6560
cpr_eco,exceptions,20
cpr_eco,hold_slack_ns,0.000825
cpr_eco,max_delays_ns,14.8889
cpr_eco,period_ns,0.888889
cpr_eco,power_mw,139.098
cpr_eco,setup_slack_ns,0.001885
cpr_eco,synth_cells,82002
cpr_eco,timed_endpoints,30170
cpr_eco,wire_length_um,361237
cpr_fix,bench_acquisition_pilots,13
cpr_fix,bench_carrier_loop_cycles,11
cpr_fix,bench_symbols_per_cycle,16
cpr_fix,cell_area_um2,12022.2
cpr_fix,core_area_um2,23025.7
cpr_fix,die_area_um2,24434.2
cpr_fix,excepted_endpoints,7240
cpr_fix,exceptions,20
cpr_fix,hold_slack_ns,0.00287
cpr_fix,max_delays_ns,14.8889
cpr_fix,period_ns,0.888889
cpr_fix,power_mw,143.677
cpr_fix,setup_slack_ns,0.002002
cpr_fix,synth_cells,92132
cpr_fix,timed_endpoints,31082
cpr_fix,wire_length_um,413601
