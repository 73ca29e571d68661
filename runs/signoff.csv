name,figure,value
picabo_acq,bench_block_cycles,11811
picabo_acq,bench_search_cycles,23686
picabo_acq,cell_area_um2,641966
picabo_acq,core_area_um2,6.96634e+06
picabo_acq,die_area_um2,6.96634e+06
picabo_acq,excepted_endpoints,26
picabo_acq,exceptions,7
picabo_acq,hold_slack_ns,0.101862
picabo_acq,max_delays_ns,7.8125
picabo_acq,period_ns,7.8125
picabo_acq,power_mw,99.7121
picabo_acq,setup_slack_ns,0.133984
picabo_acq,synth_cells,29481
picabo_acq,timed_endpoints,54878
picabo_acq,wire_length_um,3.21806e+06
search_lane,bench_block_cycles,11811
search_lane,bench_search_cycles,23686
search_lane,cell_area_um2,423073
search_lane,core_area_um2,1.30887e+06
search_lane,die_area_um2,1.30887e+06
search_lane,excepted_endpoints,6
search_lane,exceptions,7
search_lane,hold_slack_ns,0.079041
search_lane,max_delays_ns,7.8125
search_lane,period_ns,7.8125
search_lane,power_mw,21.4582
search_lane,setup_slack_ns,0.132686
search_lane,synth_cells,26363
search_lane,timed_endpoints,20968
search_lane,wire_length_um,1.57597e+06
