# csi_engine, scan shift mode
set csi_mode shift
source constraints/csi_engine.sdc
