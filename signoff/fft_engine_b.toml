include = "signoff/fft_engine.limits.toml"
design = "eco/fft_engine_b.json"
patience = 6

# Stepping B: the metal respin of the routed top (flow/eco/respin.tcl, make
# respin) and its patched RTL and bench (make eco-rtl). The netlist that the
# respin writes is its own synthesis reference, since no tool computes the
# functional patch; rtl then compares it with the patched RTL.
[files]
synth = "build/eco/7_eco_b.v"
odb = "build/eco/7_eco_b.odb"
gds = "build/eco/flow/results/asap7/fft_engine/base/7_eco.gds"

# Everything but the top's metal above M1 stays as stepping A has it. The
# respin joins spares that stepping A placed, with no cell added, moved or
# resized, and the clock tree keeps its cells, places and sinks. The check
# names each net whose M1 shapes or V1 vias changed, so the exceptions are
# the nets of the spares that the respin joins. The respin prints the full
# list ("respin: frozen except"), since the stepping A nets that it joins
# take their names from synthesis.
[frozen]
start = "build/fft_engine/results/asap7/fft_engine/base/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1"]
except = [
  # new nets between the joined spares: valid_q's true value buffered by
  # spare_input_valid_and2_0, each lane gate's enable from its
  # spare_lane_gateN_or2_0, the input port's enable reads from
  # spare_input_valid_or2_0, and the column_short logic and flop
  "eco_b_*",
  # tie nets that the joined spares' inputs leave
  "spare_*_zero_*",
  # the early-end condition and the core reset, read by the column_short logic
  "column_short_event",
  "core_rst_n",
  # stepping A nets that the respin joins to spare inputs, each with a new V1
  # via onto the spare's pin (make respin prints them as "respin: frozen
  # except"; their names come from synthesis): the lane gates' enable and
  # its buffered copy, into the OR gates that form each gate's new enable
  "lane_clock_enable",
  "net16461",
  # valid_q's true value, into the new gate enable
  "u_input_port._3609_",
  # the register file's clearing write and STATUS read decodes, into the
  # column_short logic and read_data[3]
  "u_register_file._0257_",
  "u_register_file._0259_",
  "u_register_file._0864_",
  "u_register_file._1038_",
  "u_register_file._1245_",
  "u_register_file._1248_",
  "u_register_file._1277_",
]
reason = "stepping B joins spare cells that stepping A placed and tied; only the nets of those spares change, on M2 and above, with new V1 vias onto their pins"

# Stepping B's targets: the first beat of a column on an idle engine at
# E + 2 (specification, Head of column), and one column every 4,608 cycles
# at most, back to back, on the patched bench.
[[goal]]
figure = "bench_head_cycles"
max = 2

[[goal]]
figure = "bench_column_cycles"
max = 4608

[[mode]]
name = "func"
sdc = ["constraints/fft_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fft_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is released through a reset_sync in its own domain, and the register port reads the level of each through a sync_2ff on reg_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "fft_lane"
lef = "build/fft_engine/views/fft_lane.lef"
gds = "build/fft_lane/results/asap7/fft_lane/base/7_eco.gds"
lib = { typical = "build/fft_engine/views/fft_lane_typical.lib", slow = "build/fft_engine/views/fft_lane_slow.lib", fast = "build/fft_engine/views/fft_lane_fast.lib" }

[[macro]]
name = "fft_split"
lef = "build/fft_engine/views/fft_split.lef"
gds = "build/fft_split/results/asap7/fft_split/base/7_eco.gds"
lib = { typical = "build/fft_engine/views/fft_split_typical.lib", slow = "build/fft_engine/views/fft_split_slow.lib", fast = "build/fft_engine/views/fft_split_fast.lib" }

# Scan ports: the locked limits give them no budget. They run at 40% of the
# period each way, a tester's usual share, in both modes.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Stream and register ports in shift mode keep their functional budgets.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Each 32-bit element of a beat carries a 31-bit field value, and its top
# bit is zero on both streams (interface guide, Streams).
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[31]", "m_axis_tdata[63]", "m_axis_tdata[95]", "m_axis_tdata[127]", "m_axis_tdata[159]", "m_axis_tdata[191]", "m_axis_tdata[223]", "m_axis_tdata[255]"]
reason = "bit 32e+31 of every output element is zero by the interface"

# The register port is word-addressed and its registers are at most 31 bits
# wide, so the two low address bits and the top write bit are not read.
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[31]", "s_axis_tdata[63]", "s_axis_tdata[95]", "s_axis_tdata[127]", "s_axis_tdata[159]", "s_axis_tdata[191]", "s_axis_tdata[223]", "s_axis_tdata[255]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[31]"]
reason = "bit 32e+31 of every input element is zero by the interface; the register port is word-addressed and no register has a bit 31"

# Register handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_port.request"]
reason = "four-phase request and acknowledge, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write", "u_register_port.address", "u_register_port.write_data"]
to = ["u_register_file.access_write", "u_register_file.access_index", "u_register_file.access_data"]
reason = "held stable from the request until the acknowledge, and captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "held stable from the acknowledge until the request falls, and captured on the synchronised acknowledge"

