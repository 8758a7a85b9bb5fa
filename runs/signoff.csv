name,figure,value
glasseye_chn,bench_input_msps,819.1
glasseye_chn,cell_area_um2,8656.76
glasseye_chn,core_area_um2,36578.3
glasseye_chn,die_area_um2,37415.3
glasseye_chn,excepted_endpoints,490
glasseye_chn,exceptions,11
glasseye_chn,hold_slack_ns,0.003896
glasseye_chn,max_delays_ns,4.889
glasseye_chn,period_ns,0.889
glasseye_chn,power_mw,57.6212
glasseye_chn,setup_slack_ns,0.005988
glasseye_chn,synth_cells,53135
glasseye_chn,timed_endpoints,48613
glasseye_chn,wire_length_um,389145
glasseye_chn_eco1,bench_input_msps,819.1
glasseye_chn_eco1,cell_area_um2,8434.79
glasseye_chn_eco1,core_area_um2,36578.3
glasseye_chn_eco1,die_area_um2,37415.3
glasseye_chn_eco1,excepted_endpoints,490
glasseye_chn_eco1,exceptions,11
glasseye_chn_eco1,hold_slack_ns,0.001987
glasseye_chn_eco1,max_delays_ns,4.889
glasseye_chn_eco1,period_ns,0.889
glasseye_chn_eco1,power_mw,59.3988
glasseye_chn_eco1,setup_slack_ns,0.005682
glasseye_chn_eco1,synth_cells,52955
glasseye_chn_eco1,timed_endpoints,48449
glasseye_chn_eco1,wire_length_um,385832
glasseye_chn_eco2,bench_input_msps,819.1
glasseye_chn_eco2,cell_area_um2,8434.79
glasseye_chn_eco2,core_area_um2,36578.3
glasseye_chn_eco2,die_area_um2,37415.3
glasseye_chn_eco2,excepted_endpoints,490
glasseye_chn_eco2,exceptions,11
glasseye_chn_eco2,hold_slack_ns,0.001902
glasseye_chn_eco2,max_delays_ns,4.889
glasseye_chn_eco2,period_ns,0.889
glasseye_chn_eco2,power_mw,57.2774
glasseye_chn_eco2,setup_slack_ns,0.005915
glasseye_chn_eco2,synth_cells,52955
glasseye_chn_eco2,timed_endpoints,48449
glasseye_chn_eco2,wire_length_um,385832
glasseye_chn_eco3,bench_input_msps,819.1
glasseye_chn_eco3,cell_area_um2,8537.44
glasseye_chn_eco3,core_area_um2,36578.3
glasseye_chn_eco3,die_area_um2,37415.3
glasseye_chn_eco3,excepted_endpoints,490
glasseye_chn_eco3,exceptions,11
glasseye_chn_eco3,hold_slack_ns,0.001683
glasseye_chn_eco3,max_delays_ns,4.889
glasseye_chn_eco3,period_ns,0.889
glasseye_chn_eco3,power_mw,57.2963
glasseye_chn_eco3,setup_slack_ns,0.005656
glasseye_chn_eco3,synth_cells,52955
glasseye_chn_eco3,timed_endpoints,48449
glasseye_chn_eco3,wire_length_um,386401
