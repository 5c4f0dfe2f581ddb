# csi_engine: sign-off configuration of the engine hard macro
include = "signoff/csi_engine.limits.toml"
design = "designs/csi_engine.json"
patience = 4

[files]
synth = "build/csi_engine/synth.v"
odb = "build/csi_engine/final.odb"
gds = "build/csi_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csi_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "csi_lane"
lef = "build/csi_lane/csi_lane.lef"
gds = "build/csi_lane/final.gds"
lib = { slow = "build/csi_lane/csi_lane_slow.lib", typical = "build/csi_lane/csi_lane_typical.lib", fast = "build/csi_lane/csi_lane_fast.lib" }

# Scan ports in functional mode: 40% of their clock's period each way, as
# in shift mode (chain 7 on hclk has 1 ns, which this bound also covers)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
