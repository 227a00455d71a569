# cdr_lane: what both speed grades' sign-off levels share, the layout's files included;
# signoff/cdr_lane.toml (1.125 GHz) and signoff/cdr_lane_1200.toml (1.2 GHz) include it

[files]
synth = "build/cdr_lane/synth/cdr_lane.v"
def = "build/cdr_lane/cdr_lane.final.def"
gds = "build/cdr_lane/cdr_lane.gds"

# deskew SRAMs of the top's RTL, which the bench runs around the lane
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# port budgets, derived from the top's in the constraints document; shift keeps them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the PHY samples: the top's 400 ps and 250 ps for the top's own path at SS
[[timing.port]]
name = "phy_data"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "phy_valid"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "phy_phase"
output_ns = [0.0, 0.480]

[[timing.port]]
name = "phase_code"
input_ns = [-0.040, 0.560]

[[timing.port]]
name = "lane_ctrl"
input_ns = [-0.040, 0.560]

[[timing.port]]
name = "lane_ctrl_toggle"
input_ns = [-0.040, 0.560]

[[timing.port]]
name = "lane_word"
output_ns = [-0.040, 0.560]

[[timing.port]]
name = "lane_valid"
output_ns = [-0.040, 0.560]

[[timing.port]]
name = "lane_up"
output_ns = [-0.040, 0.560]

[[timing.port]]
name = "lane_status"
output_ns = [-0.040, 0.560]

[[timing.port]]
name = "lane_ctrl_ack"
output_ns = [-0.040, 0.560]

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.100]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb.wr_ptr_gray", "u_eb.rd_ptr_gray"]
reason = "elastic-buffer Gray pointers, one bit changing per word, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry*.entry"]
to = ["u_eb.read_word"]
reason = "elastic-buffer entries, written on the edge that moves the write pointer and read only once that pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.wr_hold", "u_read_control.rd_hold"]
reason = "restart-protocol levels between the write and read sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.overflow_event", "u_control.loss_event", "u_control.ctrl_ack"]
reason = "overflow and loss event toggles and the lane_ctrl acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["lane_ctrl_toggle"]
reason = "lane_ctrl toggle from a top register on clk_core"

[[crossing]]
scheme = "qualified"
from = ["lane_ctrl"]
reason = "lane_ctrl fields, changed with the toggle and held by the top until acknowledged, and taken only when the synchronized toggle differs from the acknowledge"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n", "core_rst_n"]
reason = "asynchronous lane and core resets, each into its own reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, held for the whole of functional use and changed only between shift and capture with the clocks held"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ICGx5_ASAP7_75t_R/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the clock gates' test pins follow test_mode"
