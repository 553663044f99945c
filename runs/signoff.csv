name,figure,value
tisdale_trk,bench_lane_capacity_msps,33.45
tisdale_trk,bench_traffic_end_ns,146120
tisdale_trk,cell_area_um2,2.18688e+06
tisdale_trk,core_area_um2,4.33491e+06
tisdale_trk,die_area_um2,4.39943e+06
tisdale_trk,excepted_endpoints,32263
tisdale_trk,exceptions,20
tisdale_trk,hold_slack_ns,0.012537
tisdale_trk,max_delays_ns,47.3
tisdale_trk,period_ns,7.3
tisdale_trk,power_mw,53.9686
tisdale_trk,setup_slack_ns,-0.569632
tisdale_trk,synth_cells,95840
tisdale_trk,timed_endpoints,106610
tisdale_trk,wire_length_um,9.4913e+06
