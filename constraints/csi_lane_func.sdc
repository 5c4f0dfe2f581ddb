# csi_lane, functional mode
set csi_mode func
source constraints/csi_lane.sdc
