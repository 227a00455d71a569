# cdr_top, functional mode (ps, fF)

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

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# recovered clocks, 1.1068 GHz plus 300 ppm
foreach lane {0 1 2 3} {
  create_clock -name rclk$lane -period $rclk_period [get_ports rclk$lane]
}
set_clock_uncertainty -setup $rclk_setup_uncertainty [get_clocks {rclk0 rclk1 rclk2 rclk3}]
set_clock_uncertainty -hold 10 [get_clocks {rclk0 rclk1 rclk2 rclk3}]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The deskew SRAM has only a typical view, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY samples on each lane's recovered clock
foreach lane {0 1 2 3} {
  set rclk_mean [at_mean_arrival rclk$lane]
  set phy_inputs [get_ports "phy${lane}_data phy${lane}_valid"]
  set_input_delay {*}$rclk_mean -max 400 $phy_inputs
  set_input_delay {*}$rclk_mean -min 0 $phy_inputs
}

# phase codes and MIMO bus on clk_core
set core_mean [at_mean_arrival clk_core]
set phase_outputs [get_ports {phy0_phase phy1_phase phy2_phase phy3_phase}]
set_output_delay {*}$core_mean -max 450 $phase_outputs
set_output_delay {*}$core_mean -min 0 $phase_outputs
set mimo_outputs [get_ports {mimo_data mimo_valid}]
set_output_delay {*}$core_mean -max 310 $mimo_outputs
set_output_delay {*}$core_mean -min 0 $mimo_outputs

# register port on clk_cfg
set cfg_mean [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$cfg_mean -max 5000 $cfg_inputs
set_input_delay {*}$cfg_mean -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$cfg_mean -max 5000 $cfg_outputs
set_output_delay {*}$cfg_mean -min 0 $cfg_outputs

# scan chains: lane n on bits 10n to 10n+7 (rclkn) and 10n+8 to 10n+9 (clk_core),
# the top's own on 40 to 50 (clk_core) and 51 (clk_cfg), at a nominal 100 ps since they are
# static in functional mode
proc port_bits {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return [get_ports $ports]
}

foreach lane {0 1 2 3} {
  set first [expr {10 * $lane}]
  set rclk_mean [at_mean_arrival rclk$lane]
  set_input_delay {*}$rclk_mean -max 100 [port_bits scan_in $first [expr {$first + 7}]]
  set_input_delay {*}$rclk_mean -min 0 [port_bits scan_in $first [expr {$first + 7}]]
  set_output_delay {*}$rclk_mean -max 100 [port_bits scan_out $first [expr {$first + 7}]]
  set_output_delay {*}$rclk_mean -min 0 [port_bits scan_out $first [expr {$first + 7}]]
  set_input_delay {*}$core_mean -max 100 [port_bits scan_in [expr {$first + 8}] [expr {$first + 9}]]
  set_input_delay {*}$core_mean -min 0 [port_bits scan_in [expr {$first + 8}] [expr {$first + 9}]]
  set_output_delay {*}$core_mean -max 100 [port_bits scan_out [expr {$first + 8}] [expr {$first + 9}]]
  set_output_delay {*}$core_mean -min 0 [port_bits scan_out [expr {$first + 8}] [expr {$first + 9}]]
}
set_input_delay {*}$core_mean -max 100 [port_bits scan_in 40 50]
set_input_delay {*}$core_mean -min 0 [port_bits scan_in 40 50]
set_output_delay {*}$core_mean -max 100 [port_bits scan_out 40 50]
set_output_delay {*}$core_mean -min 0 [port_bits scan_out 40 50]
set_input_delay {*}$cfg_mean -max 100 [get_ports {scan_in[51]}]
set_input_delay {*}$cfg_mean -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$cfg_mean -max 100 [get_ports {scan_out[51]}]
set_output_delay {*}$cfg_mean -min 0 [get_ports {scan_out[51]}]

# test controls
# test_mode is 0 in functional use. Held here, it leaves the clock gates' test
# pins constant, which otherwise end in the gating check with no clock behind them.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free, so that the flow also repairs the shift paths. It is static
# in functional use and changes only between shift and capture, with the clocks
# held, so it is bounded to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# asynchronous resets
# rst_core_n is asynchronous. It gets one core period into the top's reset synchronizer,
# and into each lane's through the lane's timing model, which checks core_rst_n against
# clk_core. The lane holds its own part to 400 ps.
# RESET* is the synchronizer flops' reset pin, RESET before synthesis and RESETN after.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_rst_core.stage*/RESET*]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_rst_core.stage*/RESET*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_lane*/core_rst_n]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_lane*/core_rst_n]

# The register port's copy of the core reset on clk_cfg gets one core period too.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_rst_core_cfg.stage*/RESET*]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_rst_core_cfg.stage*/RESET*]

# The layout tool and synthesis have no switch for preset and clear arcs, so they
# skip the next block. The hand-off files carry it with the switch set.

# The copy's clear arc, from rst_core_n to the port's take, send and acknowledge
# A fall of rst_core_n one core period ahead of a clk_cfg edge must reach those flops'
# D pins in time for that edge, which the interface's reset table promises. The timer
# leaves every preset and clear arc out by default, so the arcs are turned on here and
# then turned off again on every register but the copy's last stage, which leaves the
# rest of the design timed as before.
if {[info commands sta::set_preset_clr_arcs_enabled] ne ""} {
  sta::set_preset_clr_arcs_enabled 1
  set untimed_clear {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] {
    if {![string match {u_rst_core_cfg.stage3*} [get_full_name $cell]]} {
      lappend untimed_clear $cell
    }
  }
  # every other register's reset and set arcs, untimed as by default
  set_disable_timing -from RESETN -to QN $untimed_clear
  set_disable_timing -from SETN -to QN $untimed_clear
  # rst_core_n through the copy's clear arc to the port's flops
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -through [get_pins u_rst_core_cfg.stage3*/QN] \
    -to [get_pins u_cfg_port.*/D]
  set_false_path -hold -from [get_ports rst_core_n] -through [get_pins u_rst_core_cfg.stage3*/QN] -to [get_pins u_cfg_port.*/D]
}

# rst_cfg_n is asynchronous and goes only to its reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_pins u_rst_cfg.stage*/RESET*]
set_false_path -hold -from [get_ports rst_cfg_n] -to [get_pins u_rst_cfg.stage*/RESET*]

# Each PHY reset is asynchronous and goes straight to its lane, which synchronizes it.
# The lane's timing model checks phy_rst_n against rclk, so the bound of one core period
# runs through the model to the lane's synchronizer. The lane holds its own part to 400 ps.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {phy0_rst_n phy1_rst_n phy2_rst_n phy3_rst_n}] -to [get_pins u_lane*/phy_rst_n]
set_false_path -hold -from [get_ports {phy0_rst_n phy1_rst_n phy2_rst_n phy3_rst_n}] -to [get_pins u_lane*/phy_rst_n]

# lane control, clk_core to each lane's rclk
# The top changes lane_ctrl on the edge that flips lane_ctrl_toggle and holds it until
# the lane's acknowledge returns. The lane catches the toggle in a two-flop synchronizer
# and then takes the fields. The lane's timing model checks these pins against rclk, so
# the bound of one core period runs through the model to the lane's first rclk register.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_regfile.lane_ctrl[*/CLK u_regfile.lane_ctrl_toggle*/CLK}] -to [get_pins -filter "direction == input" u_lane*/lane_ctrl*]
set_false_path -hold -from [get_pins {u_regfile.lane_ctrl[*/CLK u_regfile.lane_ctrl_toggle*/CLK}] -to [get_pins -filter "direction == input" u_lane*/lane_ctrl*]

# register port, clk_cfg to clk_core
# The request toggle flips once per access and is caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_cfg_port.req_toggle*/CLK] -to [get_pins u_regfile.u_sync_req.stage1*/D]
set_false_path -hold -from [get_pins u_cfg_port.req_toggle*/CLK] -to [get_pins u_regfile.u_sync_req.stage1*/D]

# Address, direction and write data change on the edge that flips the request toggle and
# hold until the acknowledge. The core side takes them only after the synchronized toggle,
# so a bound of one core period lets them settle first.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_cfg_port.req_addr*/CLK u_cfg_port.req_we*/CLK u_cfg_port.req_wdata*/CLK}] -to [get_pins {u_regfile.access_addr*/D u_regfile.access_we*/D u_regfile.access_wdata*/D}]
set_false_path -hold -from [get_pins {u_cfg_port.req_addr*/CLK u_cfg_port.req_we*/CLK u_cfg_port.req_wdata*/CLK}] -to [get_pins {u_regfile.access_addr*/D u_regfile.access_we*/D u_regfile.access_wdata*/D}]

# The clk_cfg side's reset state is a level, caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_cfg_port.cfg_state*/CLK] -to [get_pins u_regfile.u_sync_cfg_state.stage1*/D]
set_false_path -hold -from [get_pins u_cfg_port.cfg_state*/CLK] -to [get_pins u_regfile.u_sync_cfg_state.stage1*/D]

# register port, clk_core to clk_cfg
# The acknowledge toggle flips once per access and is caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_regfile.ack_toggle*/CLK] -to [get_pins u_cfg_port.u_sync_ack.stage1*/D]
set_false_path -hold -from [get_pins u_regfile.ack_toggle*/CLK] -to [get_pins u_cfg_port.u_sync_ack.stage1*/D]

# Read data changes on the edge that flips the acknowledge toggle and holds until the next
# access. The clk_cfg side takes it only after the synchronized toggle, so a bound of one
# core period lets it settle first.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_regfile.ack_rdata*/CLK] -to [get_pins u_cfg_port.cfg_rdata*/D]
set_false_path -hold -from [get_pins u_regfile.ack_rdata*/CLK] -to [get_pins u_cfg_port.cfg_rdata*/D]

# The core side's reset state is a level, caught by a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_regfile.core_state*/CLK] -to [get_pins u_cfg_port.u_sync_core_state.stage1*/D]
set_false_path -hold -from [get_pins u_regfile.core_state*/CLK] -to [get_pins u_cfg_port.u_sync_core_state.stage1*/D]
