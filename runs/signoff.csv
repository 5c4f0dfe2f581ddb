name,figure,value
csi_lane,cell_area_um2,4043.5
csi_lane,core_area_um2,6263.13
csi_lane,die_area_um2,6441.88
csi_lane,excepted_endpoints,0
csi_lane,exceptions,4
csi_lane,hold_slack_ns,0.005749
csi_lane,period_ns,0.9042
csi_lane,power_mw,13.8392
csi_lane,setup_slack_ns,0.047314
csi_lane,synth_cells,25456
csi_lane,timed_endpoints,14490
csi_lane,wire_length_um,100197
