# csi_lane: sign-off configuration of the hardened scoring lane
include = "signoff/csi_lane.limits.toml"
design = "designs/csi_lane.json"

[files]
synth = "build/csi_lane/synth.v"
odb = "build/csi_lane/final.odb"
gds = "build/csi_lane/final.gds"

# Lane port budgets: every lane port is registered on both sides of the
# boundary, and each side owns about half of the core period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
