# csi_lane, scan shift mode
set csi_mode shift
source constraints/csi_lane.sdc
