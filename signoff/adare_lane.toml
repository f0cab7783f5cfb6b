include = "signoff/adare_lane.limits.toml"
design = "designs/adare_lane.json"

[files]
synth = "build/adare_lane/synth.v"
def = "build/adare_lane/final.def"
gds = "build/adare_lane/final.gds"

[[timing.clock]]
name = "eng_clk"
modes = ["scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "compute"
sdc = ["constraints/adare_lane_compute.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/adare_lane_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adare_lane_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/adare_lane_scan_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"
