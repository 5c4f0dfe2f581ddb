# csi_engine, functional mode
set csi_mode func
source constraints/csi_engine.sdc
