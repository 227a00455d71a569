// Register dump of the top and lane 0 for the activity report, bound into the testbench
module activity_dump;

  string file;

  // Lane 0 alone stands for the lanes, as it is the copy whose run gives the lane's power.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", file)) begin
      $fatal(1, "FAIL: no +activity_vcd=FILE for the register dump");
    end
    $dumpfile(file);
    $dumpvars(1, cdr_tb.dut);
    $dumpvars(0, cdr_tb.dut.u_rst_core);
    $dumpvars(0, cdr_tb.dut.u_rst_cfg);
    $dumpvars(0, cdr_tb.dut.u_rst_core_cfg);
    $dumpvars(0, cdr_tb.dut.u_xtalk);
    $dumpvars(0, cdr_tb.dut.u_loop_filter);
    $dumpvars(0, cdr_tb.dut.u_deskew);
    $dumpvars(0, cdr_tb.dut.u_regfile);
    $dumpvars(0, cdr_tb.dut.u_cfg_port);
    $dumpvars(0, cdr_tb.dut.u_lane0);
  end

endmodule

bind cdr_tb activity_dump u_activity_dump();
