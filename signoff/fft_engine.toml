include = "signoff/fft_engine.limits.toml"
design = "designs/fft_engine.json"
patience = 6

[files]
synth = "build/fft_engine/results/asap7/fft_engine/base/1_2_yosys.v"
odb = "build/fft_engine/results/asap7/fft_engine/base/7_eco.odb"
gds = "build/fft_engine/results/asap7/fft_engine/base/7_eco.gds"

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

