include = "signoff/fft_split.limits.toml"
design = "designs/fft_split.json"
patience = 3

[files]
synth = "build/fft_split/results/asap7/fft_split/base/1_2_yosys.v"
odb = "build/fft_split/results/asap7/fft_split/base/7_eco.odb"
gds = "build/fft_split/results/asap7/fft_split/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/fft_split_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fft_split_shift.sdc"]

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

# The pair bus carries four point slots, and the lanes' unload fills only the
# first two (two 62-bit points a cycle). Slots 2 and 3 are tied to zero at
# the top and read by nothing here.
[[allow]]
what = "unread_input"
names = [
  "pair_in_data[124]", "pair_in_data[125]", "pair_in_data[126]", "pair_in_data[127]", "pair_in_data[128]", "pair_in_data[129]",
  "pair_in_data[130]", "pair_in_data[131]", "pair_in_data[132]", "pair_in_data[133]", "pair_in_data[134]", "pair_in_data[135]",
  "pair_in_data[136]", "pair_in_data[137]", "pair_in_data[138]", "pair_in_data[139]", "pair_in_data[140]", "pair_in_data[141]",
  "pair_in_data[142]", "pair_in_data[143]", "pair_in_data[144]", "pair_in_data[145]", "pair_in_data[146]", "pair_in_data[147]",
  "pair_in_data[148]", "pair_in_data[149]", "pair_in_data[150]", "pair_in_data[151]", "pair_in_data[152]", "pair_in_data[153]",
  "pair_in_data[154]", "pair_in_data[155]", "pair_in_data[156]", "pair_in_data[157]", "pair_in_data[158]", "pair_in_data[159]",
  "pair_in_data[160]", "pair_in_data[161]", "pair_in_data[162]", "pair_in_data[163]", "pair_in_data[164]", "pair_in_data[165]",
  "pair_in_data[166]", "pair_in_data[167]", "pair_in_data[168]", "pair_in_data[169]", "pair_in_data[170]", "pair_in_data[171]",
  "pair_in_data[172]", "pair_in_data[173]", "pair_in_data[174]", "pair_in_data[175]", "pair_in_data[176]", "pair_in_data[177]",
  "pair_in_data[178]", "pair_in_data[179]", "pair_in_data[180]", "pair_in_data[181]", "pair_in_data[182]", "pair_in_data[183]",
  "pair_in_data[184]", "pair_in_data[185]", "pair_in_data[186]", "pair_in_data[187]", "pair_in_data[188]", "pair_in_data[189]",
  "pair_in_data[190]", "pair_in_data[191]", "pair_in_data[192]", "pair_in_data[193]", "pair_in_data[194]", "pair_in_data[195]",
  "pair_in_data[196]", "pair_in_data[197]", "pair_in_data[198]", "pair_in_data[199]", "pair_in_data[200]", "pair_in_data[201]",
  "pair_in_data[202]", "pair_in_data[203]", "pair_in_data[204]", "pair_in_data[205]", "pair_in_data[206]", "pair_in_data[207]",
  "pair_in_data[208]", "pair_in_data[209]", "pair_in_data[210]", "pair_in_data[211]", "pair_in_data[212]", "pair_in_data[213]",
  "pair_in_data[214]", "pair_in_data[215]", "pair_in_data[216]", "pair_in_data[217]", "pair_in_data[218]", "pair_in_data[219]",
  "pair_in_data[220]", "pair_in_data[221]", "pair_in_data[222]", "pair_in_data[223]", "pair_in_data[224]", "pair_in_data[225]",
  "pair_in_data[226]", "pair_in_data[227]", "pair_in_data[228]", "pair_in_data[229]", "pair_in_data[230]", "pair_in_data[231]",
  "pair_in_data[232]", "pair_in_data[233]", "pair_in_data[234]", "pair_in_data[235]", "pair_in_data[236]", "pair_in_data[237]",
  "pair_in_data[238]", "pair_in_data[239]", "pair_in_data[240]", "pair_in_data[241]", "pair_in_data[242]", "pair_in_data[243]",
  "pair_in_data[244]", "pair_in_data[245]", "pair_in_data[246]", "pair_in_data[247]",
]
reason = "pair_in points 2 and 3 are unused slots of the shared 248-bit bus, tied to zero at the top"
