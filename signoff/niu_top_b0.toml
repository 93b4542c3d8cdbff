# Cluster network interface top sign-off, B0 revision
include = ["signoff/niu_top.limits.toml", "signoff/niu_top.sources.toml"]
design = "design.json"

[files]
synth = "build/niu_top/1_synth.v"
odb = "build/niu_top_b0/6_final.odb"
gds = "build/niu_top_b0/6_final.gds"

# The revision is a timing ECO on the base's finished database
[frozen]
start = "build/niu_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B0 revision changes only sizes, thresholds and buffers of the base layout, on the partitions' B0 views"

# Targets of the revision
[[goal]]
figure = "period_ns"
max = 1.0

# The workload runs at the revision's period, which power and drop need
[power]
workload = "test=workload +period_ns=1.0"

# At most 3% of the base's cells added, resized or moved. The base's count
# is the final count less the cells added, plus those removed, and a cell
# both resized and moved counts twice.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03

# Ports that the specification's budgets leave to the implementation
[[timing.port]]
name = "core_clk"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
optional = true

[[timing.port]]
name = "cfg_clk"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
optional = true

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The interface budgets hold in shift mode too
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core0_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core1_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core2_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core3_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/niu_top_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/niu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "niu_lane"
lef = "build/niu_lane_b0/views/niu_lane.lef"
gds = "build/niu_lane_b0/6_final.gds"
lib = { slow = "build/niu_lane_b0/views/niu_lane_SS.lib", fast = "build/niu_lane_b0/views/niu_lane_FF.lib", typical = "build/niu_lane_b0/views/niu_lane_TT.lib" }
report = "build/signoff/niu_lane_b0/report.json"

[[macro]]
name = "niu_engine"
lef = "build/niu_engine_b0/views/niu_engine.lef"
gds = "build/niu_engine_b0/6_final.gds"
lib = { slow = "build/niu_engine_b0/views/niu_engine_SS.lib", fast = "build/niu_engine_b0/views/niu_engine_FF.lib", typical = "build/niu_engine_b0/views/niu_engine_TT.lib" }
report = "build/signoff/niu_engine_b0/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# Outputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is one aligned 64-byte block of two beats, so length, size, burst type and strobes are fixed (Interface Specification, AXI4 master)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode has no logic in the RTL and is a port that each mode's constraints set (Design Plan, Resets and modes)"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/request_reg", "u_registers/acknowledge_reg"]
reason = "the four-phase request and acknowledge of the register port, each into a two-stage niu_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n_reg"]
reason = "the core domain's reset state, synchronized into cfg_clk so that an access across a core reset ends with reg_error"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/request_address[*]_reg", "u_reg_port/request_write_reg", "u_reg_port/request_data[*]_reg"]
to = ["u_registers/command_address[*]_reg", "u_registers/descriptor_write_reg", "u_registers/descriptor_data[*]_reg"]
reason = "request fields held stable by the handshake while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers/response_data[*]_reg", "u_registers/response_error_reg"]
to = ["u_reg_port/reg_rdata[*]_reg", "u_reg_port/reg_error_reg"]
reason = "read data and error held stable by the handshake while the synchronized acknowledge is high"
