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

[[allow]]
what = "constant_output"
names = ["res_se0[11]", "res_se1[11]"]
reason = "spectral efficiency is capped at 1422 (5.55 b/s/Hz in Q8), so bit 11 of the 12-bit field is always 0; the field keeps the interface width"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset bypass, and its clock gates take scan_en, so test_mode is a port of the common test interface only"
