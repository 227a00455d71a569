# cdr_top: what both speed grades' sign-off levels share, the layout's files included;
# signoff/cdr_top.toml (1.125 GHz) and signoff/cdr_top_1200.toml (1.2 GHz) include it

patience = 3

[files]
synth = "build/cdr_top/synth/cdr_top.v"
def = "build/cdr_top/cdr_top.final.def"
gds = "build/cdr_top/cdr_top.gds"

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# drivers and loads of the remaining ports, and the scan ports' budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.100]

# shift keeps the functional port budgets
[[timing.port]]
name = "phy*_data*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "phy*_valid"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "phy*_phase*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "mimo_*"
modes = ["shift"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
         "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 15, so the register port never reads the upper half of its write data"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_toggle", "u_regfile.ack_toggle"]
reason = "register-port request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.req_addr", "u_cfg_port.req_we", "u_cfg_port.req_wdata"]
to = ["u_regfile.access_addr", "u_regfile.access_we", "u_regfile.access_wdata"]
reason = "request fields, changed with the request toggle and held until the acknowledge, and taken only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data, changed with the acknowledge toggle and held until the next access, and taken only after the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_state", "u_regfile.core_state"]
reason = "each port side's reset state, a level, into the other side"

[[crossing]]
scheme = "other"
from = ["u_regfile.lane_ctrl", "u_regfile.lane_ctrl_toggle"]
to = ["u_lane*.lane_ctrl", "u_lane*.lane_ctrl_toggle"]
reason = "lane control and its toggle into each lane, whose own sign-off checks the toggle's synchronizer and the qualified capture on rclk"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "phy*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.phy_rst_n"]
reason = "asynchronous resets into each lane, whose own sign-off checks its reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous core and register-port resets, each into its own reset synchronizer; rst_core_n also into the register port's copy of the core reset on clk_cfg, released after three clk_cfg edges, whose assertion holds the port's take, send and acknowledge at the next edge"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, held for the whole of functional use and changed only between shift and capture with the clocks held"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the register port's answer to a core reset: each of its decisions, undone alone, must fail the bench
[[fault]]
name = "ack_without_copy"
build = "sed -i 's/assign ack_take = ack_ready && core_hold_n;/assign ack_take = ack_ready;/' rtl/top/cdr_cfg_port.sv"
fails = "bench"

[[fault]]
name = "take_without_copy"
build = "sed -i 's/assign take = load && core_hold_n;/assign take = load;/' rtl/top/cdr_cfg_port.sv"
fails = "bench"

[[fault]]
name = "wait_low_set_on_ack"
build = "sed -i 's/wait_low <= cfg_req;/wait_low <= 1;/' rtl/top/cdr_cfg_port.sv"
fails = "bench"

# the register file's address-error flag (STICKY bit 10): each of its
# decisions, undone alone, must fail the bench
[[fault]]
name = "gap_01b_listed"
build = '''sed -i '/address_listed = access_addr <= ADDR_LOOP_GAIN;/,/^  end$/ s/access_addr\[1:0\] < 2.(PAIRS)/access_addr[1:0] <= 2'"'"'(PAIRS)/' rtl/top/cdr_regfile.sv'''
fails = "bench"

[[fault]]
name = "set_on_writes_only"
build = '''sed -i 's/sticky_set\[2\*LANES+2\] = access_valid \&\& !address_listed;/sticky_set[2*LANES+2] = write \&\& !address_listed;/' rtl/top/cdr_regfile.sv'''
fails = "bench"

[[fault]]
name = "cleared_by_any_sticky_write"
build = '''sed -i "s/assign sticky_clear = write_sticky ? access_wdata\[STICKY_BITS-1:0\] : '0;/assign sticky_clear = write_sticky ? {1'b1, access_wdata[STICKY_BITS-2:0]} : '0;/" rtl/top/cdr_regfile.sv'''
fails = "bench"

[[fault]]
name = "address_bit9_ignored"
build = '''sed -i 's/address_listed = access_addr <= ADDR_LOOP_GAIN;/address_listed = access_addr[8:0] <= ADDR_LOOP_GAIN[8:0];/' rtl/top/cdr_regfile.sv'''
fails = "bench"

# the clock gates of release 1.6: each enable, cut to one of its terms or
# shut, must fail the bench, and so must a register gate without its reset term
[[fault]]
name = "queue_gate_without_pop"
build = "sed -i 's/.enable(write | pop),/.enable(write),/' rtl/top/cdr_xtalk_queue.sv"
fails = "bench"

[[fault]]
name = "queue_gate_without_write"
build = "sed -i 's/.enable(write | pop),/.enable(pop),/' rtl/top/cdr_xtalk_queue.sv"
fails = "bench"

[[fault]]
name = "access_gate_without_valid"
build = "sed -i 's/.enable(access_start | access_valid),/.enable(access_start),/' rtl/top/cdr_regfile.sv"
fails = "bench"

[[fault]]
name = "settings_gate_without_reset"
build = "sed -i 's/.enable(write || !rst_n),/.enable(write),/' rtl/top/cdr_regfile.sv"
fails = "bench"

[[fault]]
name = "lane_ctrl_gate_without_send"
build = "sed -i 's/.enable(|ctrl_send || !rst_n),/.enable(!rst_n),/' rtl/top/cdr_regfile.sv"
fails = "bench"

[[fault]]
name = "sram_write_gate_shut"
build = "sed -i 's/.write_clock_enable(valid\\[i\\]),/.write_clock_enable(1'\"'\"'b0),/' rtl/top/cdr_deskew.sv"
fails = "bench"

[[fault]]
name = "sram_read_gate_shut"
build = "sed -i 's/.read_clock_enable(running \\&\\& (\\&written)),/.read_clock_enable(1'\"'\"'b0),/' rtl/top/cdr_deskew.sv"
fails = "bench"
