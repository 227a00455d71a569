# cdr_lane, functional mode (ps, fF)

# Speed grade (the constraints document's speed grades). This file serves both
# grades: CDR_GRADE = 1200 gives the 1.2 GHz grade (clk_core at 1.2 GHz, rclk at
# 1.1806 GHz plus 300 ppm), and base, or no value, the mission's 1.125 GHz. The
# grades differ only in the clock periods, the setup uncertainties and the bound
# of one core period on crossings and asynchronous inputs. A Tcl variable set by
# the caller wins over the environment.
if {[info exists ::CDR_GRADE]} {
  set cdr_grade $::CDR_GRADE
} elseif {[info exists ::env(CDR_GRADE)]} {
  set cdr_grade $::env(CDR_GRADE)
} else {
  set cdr_grade base
}
switch -- $cdr_grade {
  base {
    set core_period 888.9
    set rclk_period 903.2
    set core_setup_uncertainty 26.7
    set rclk_setup_uncertainty 27.1
  }
  1200 {
    set core_period 833.3
    set rclk_period 846.7
    set core_setup_uncertainty 25.0
    set rclk_setup_uncertainty 25.4
  }
  default {
    error "CDR_GRADE is $cdr_grade: it must be base or 1200"
  }
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $rclk_setup_uncertainty [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks {clk_core rclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY samples on rclk, south edge
# The top's 400 ps plus 250 ps for its own path at SS. At the top, rclk reaches no
# register, so its budget counts from the port's edge and the top must add the hold
# delay that the lane's insertion asks at FF, which with the port buffer and the south
# strip takes up to 250 ps at SS. The flat design counts the same 400 ps from the
# lane's registers, so this lane keeps what the top leaves.
set rclk_mean [at_mean_arrival rclk]
set phy_inputs [get_ports {phy_data phy_valid}]
set_input_delay {*}$rclk_mean -max 650 $phy_inputs
set_input_delay {*}$rclk_mean -min 0 $phy_inputs

# phase code on clk_core, south edge
# The top's 450 ps plus 30 ps of south strip.
set core_mean [at_mean_arrival clk_core]
set_output_delay {*}$core_mean -max 480 [get_ports phy_phase]
set_output_delay {*}$core_mean -min 0 [get_ports phy_phase]

# top interface on clk_core, north edge
# Of the 862.2 ps between a lane register and a top register (808.3 ps at 1.2 GHz) the
# top takes 560 ps for its longer wires, and the lane keeps 302.2 ps (248.3 ps). For
# hold, the other level's register may be clocked 50 ps from the common mean, less 10 ps
# of its clock-to-output or wire.
set_input_delay {*}$core_mean -max 560 [get_ports phase_code]
set_input_delay {*}$core_mean -min -40 [get_ports phase_code]
# lane_ctrl and its toggle reach only bounds that ignore clock latency, which the top
# counts from its register's edge. Counted from the mean arrival here, their budget
# would also take the lane's own insertion, so it counts from the clock's edge.
set_input_delay -clock clk_core -max 560 [get_ports {lane_ctrl lane_ctrl_toggle}]
set_input_delay -clock clk_core -min -40 [get_ports {lane_ctrl lane_ctrl_toggle}]
set top_outputs [get_ports {lane_word lane_valid lane_up lane_status lane_ctrl_ack}]
set_output_delay {*}$core_mean -max 560 $top_outputs
set_output_delay {*}$core_mean -min -40 $top_outputs

# scan chains, 0 to 7 on rclk and 8 to 9 on clk_core, static in functional mode
set rclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set rclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$rclk_mean -max 100 $rclk_scan_in
set_input_delay {*}$rclk_mean -min 0 $rclk_scan_in
set_output_delay {*}$rclk_mean -max 100 $rclk_scan_out
set_output_delay {*}$rclk_mean -min 0 $rclk_scan_out
set_input_delay {*}$core_mean -max 100 [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$core_mean -min 0 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$core_mean -max 100 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$core_mean -min 0 [get_ports {scan_out[8] scan_out[9]}]

# test controls
# test_mode is 0 in functional use. Held here, it leaves the clock gates' test
# pins constant, which otherwise end in the gating check with no clock behind them.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free, so that the flow also repairs the shift paths. It is static
# in functional use and changes only between shift and capture, with the clocks
# held, so it is bounded to one core period with no hold check. As with the resets,
# the top takes the rest of it to the lane's pin (488.9 ps at the base grade, 433.3 ps
# at 1.2 GHz), which leaves 400 ps here.
set_max_delay 400 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# asynchronous resets
# Both resets are asynchronous and go only to their reset synchronizers. The top takes the
# rest of the core period to the lane's pin (488.9 ps at the base grade, 433.3 ps at
# 1.2 GHz), which leaves 400 ps here.
# RESET* is the synchronizer flops' reset pin, RESET before synthesis and RESETN after.
set_max_delay 400 -ignore_clock_latency -from [get_ports phy_rst_n] -to [get_pins u_rst_rclk.stage*/RESET*]
set_false_path -hold -from [get_ports phy_rst_n] -to [get_pins u_rst_rclk.stage*/RESET*]
set_max_delay 400 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_rst_core.stage*/RESET*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_rst_core.stage*/RESET*]
set_max_delay 400 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_rst_event.stage*/RESET*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_rst_event.stage*/RESET*]

# elastic buffer, rclk to clk_core
# Gray write pointer: one bit changes per word, so its bits must arrive well inside a
# core period of each other.
set_max_delay 600 -ignore_clock_latency -from [get_pins u_eb.wr_ptr_gray*/CLK] -to [get_pins u_eb.u_sync_wr_ptr.stage1*/D]
set_false_path -hold -from [get_pins u_eb.wr_ptr_gray*/CLK] -to [get_pins u_eb.u_sync_wr_ptr.stage1*/D]

# An entry is written on the same rclk edge as the write pointer that exposes it, and is
# read only after that pointer has passed both synchronizer stages, so a bound of one
# core period lets it settle before the read side can select it.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_eb.g_entry*.entry*/CLK] -to [get_pins u_eb.read_word*/D]
set_false_path -hold -from [get_pins u_eb.g_entry*.entry*/CLK] -to [get_pins u_eb.read_word*/D]

# wr_hold is a level of the restart protocol, caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_control.wr_hold*/CLK] -to [get_pins u_sync_wr_hold.stage1*/D]
set_false_path -hold -from [get_pins u_control.wr_hold*/CLK] -to [get_pins u_sync_wr_hold.stage1*/D]

# The overflow and loss events are toggles, caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_control.overflow_event*/CLK u_control.loss_event*/CLK}] -to [get_pins u_sync_status.stage1*/D]
set_false_path -hold -from [get_pins {u_control.overflow_event*/CLK u_control.loss_event*/CLK}] -to [get_pins u_sync_status.stage1*/D]

# The lane_ctrl acknowledge is a toggle, caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_control.ctrl_ack*/CLK] -to [get_pins u_sync_ctrl_ack.stage1*/D]
set_false_path -hold -from [get_pins u_control.ctrl_ack*/CLK] -to [get_pins u_sync_ctrl_ack.stage1*/D]

# elastic buffer, clk_core to rclk
# Gray read pointer: one bit changes per word, so its bits must arrive well inside a
# core period of each other.
set_max_delay 600 -ignore_clock_latency -from [get_pins u_eb.rd_ptr_gray*/CLK] -to [get_pins u_eb.u_sync_rd_ptr.stage1*/D]
set_false_path -hold -from [get_pins u_eb.rd_ptr_gray*/CLK] -to [get_pins u_eb.u_sync_rd_ptr.stage1*/D]

# rd_hold is a level of the restart protocol, caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_read_control.rd_hold*/CLK] -to [get_pins u_sync_rd_hold.stage1*/D]
set_false_path -hold -from [get_pins u_read_control.rd_hold*/CLK] -to [get_pins u_sync_rd_hold.stage1*/D]

# lane_ctrl from the top, clk_core to rclk
# The toggle comes from a top register on clk_core and is caught by a two-flop
# synchronizer. The bound counts from the top's register, so the 560 ps input delay is
# part of it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports lane_ctrl_toggle] -to [get_pins u_sync_ctrl_toggle.stage1*/D]
set_false_path -hold -from [get_ports lane_ctrl_toggle] -to [get_pins u_sync_ctrl_toggle.stage1*/D]

# The top changes lane_ctrl on the edge that flips the toggle and holds it until the
# acknowledge returns. The lane takes it only once the synchronized toggle differs from
# its acknowledge, so a bound of one core period lets it settle first.
set_max_delay $core_period -ignore_clock_latency -from [get_ports lane_ctrl] -to [get_pins {u_control.ctrl[*/D u_control.ctrl_restart*/D}]
set_false_path -hold -from [get_ports lane_ctrl] -to [get_pins {u_control.ctrl[*/D u_control.ctrl_restart*/D}]
