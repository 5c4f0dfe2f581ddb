name,figure,value
csi_engine,bench_lanes,2
csi_engine,bench_report_cycles,12830
csi_engine,cell_area_um2,13272.5
csi_engine,core_area_um2,59971.8
csi_engine,die_area_um2,61056.1
csi_engine,excepted_endpoints,2272
csi_engine,exceptions,10
csi_engine,hold_slack_ns,0.005752
csi_engine,max_delays_ns,0.9
csi_engine,period_ns,0.9042
csi_engine,power_mw,92.7801
csi_engine,report_lane_cycles,25660
csi_engine,setup_slack_ns,0.013212
csi_engine,synth_cells,81089
csi_engine,timed_endpoints,50085
csi_engine,wire_length_um,638964
csi_lane,cell_area_um2,3979.14
csi_lane,core_area_um2,6240.47
csi_lane,die_area_um2,6418.82
csi_lane,excepted_endpoints,0
csi_lane,exceptions,4
csi_lane,hold_slack_ns,0.012323
csi_lane,period_ns,0.9042
csi_lane,power_mw,13.6982
csi_lane,setup_slack_ns,0.052444
csi_lane,synth_cells,25265
csi_lane,timed_endpoints,14507
csi_lane,wire_length_um,94048.5
