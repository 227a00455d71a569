# ECO 1: the register port's copy of the core reset on clk_cfg
# rst_core_n gets one core period into it, as into the top's other reset
# synchronizers. test_mode holds it off in the shift mode.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_rst_core_cfg.stage*/RESET*]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_rst_core_cfg.stage*/RESET*]
