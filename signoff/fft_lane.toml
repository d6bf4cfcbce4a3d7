include = "signoff/fft_lane.limits.toml"
design = "designs/fft_lane.json"
patience = 3

[files]
synth = "build/fft_lane/results/asap7/fft_lane/base/1_2_yosys.v"
odb = "build/fft_lane/results/asap7/fft_lane/base/7_eco.odb"
gds = "build/fft_lane/results/asap7/fft_lane/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/fft_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fft_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Port budgets: every port but clk is a flop on both sides of the boundary,
# so each side takes half the period left after the setup uncertainty.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4395]
output_ns = [0.0, 0.4395]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.985]
output_ns = [0.0, 4.985]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
