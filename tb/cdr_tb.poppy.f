rtl/common/cdr_pkg.sv
rtl/common/cdr_clock_gate.sv
rtl/common/cdr_reset_sync.sv
rtl/common/cdr_reset_hold.sv
rtl/common/cdr_sync2.sv
rtl/lane/cdr_carry_save_sum.sv
rtl/lane/cdr_elastic_buffer.sv
rtl/lane/cdr_lane.sv
rtl/lane/cdr_lane_control.sv
rtl/lane/cdr_lane_input.sv
rtl/lane/cdr_lane_read_control.sv
rtl/lane/cdr_lane_rotate.sv
rtl/lane/cdr_lane_slicer.sv
rtl/lane/cdr_level_tracker.sv
rtl/lane/cdr_product_compressor.sv
rtl/lane/cdr_timing_error.sv
rtl/top/cdr_cfg_port.sv
rtl/top/cdr_csa_tree.sv
rtl/top/cdr_delay_line.sv
rtl/top/cdr_deskew.sv
rtl/top/cdr_loop_filter.sv
rtl/top/cdr_regfile.sv
rtl/top/cdr_top.sv
rtl/top/cdr_xtalk.sv
rtl/top/cdr_xtalk_compress.sv
rtl/top/cdr_xtalk_compress42.sv
rtl/top/cdr_xtalk_correct.sv
rtl/top/cdr_xtalk_queue.sv
rtl/top/cdr_xterm.sv
tb/models/fakeregfile_64x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
model/cdr_model_pkg.sv
tb/cdr_tb_pkg.sv
tb/cdr_tb.sv
