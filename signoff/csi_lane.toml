# csi_lane: sign-off configuration of the hardened scoring lane
include = "signoff/csi_lane.limits.toml"
design = "designs/csi_lane.json"

[files]
synth = "build/csi_lane/synth.v"
odb = "build/csi_lane/final.odb"
gds = "build/csi_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csi_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
