// Register file on clk_core, with the core side of the register port. A
// change of the synchronized request toggle copies the request fields into
// access registers, the access is done in the next cycle, and ack_toggle
// flips with the read data held in ack_rdata. The file also keeps the start
// counters with their stale marks, the sticky flags, and one lane_ctrl sender
// per lane that waits for the lane's acknowledge before each change. An access
// to an address that the map does not list sets a sticky flag of its own.
module cdr_regfile
  import cdr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // register port
  input  logic                                   req_toggle,
  input  logic [9:0]                             req_addr,
  input  logic                                   req_we,
  input  logic [31:0]                            req_wdata,
  input  logic                                   cfg_state,
  output logic                                   ack_toggle,
  output logic [31:0]                            ack_rdata,
  output logic                                   core_state,

  // lanes
  input  logic [LANES-1:0]                       lane_up,
  input  logic [LANES-1:0][STATUS_BITS-1:0]      lane_status,
  input  logic [LANES-1:0]                       lane_ctrl_ack,
  output logic [LANES-1:0][CTRL_BITS-1:0]        lane_ctrl,
  output logic [LANES-1:0]                       lane_ctrl_toggle,

  // crosstalk and loop filter
  input  logic                                   loop_start,
  input  logic [LANES-1:0]                       loop_set,
  input  logic [NEIGHBORS-1:0][COEF_BITS-1:0]    coef,
  input  logic [LANES-1:0][CODE_BITS-1:0]        phase_code,
  output logic                                   correct_enable,
  output logic                                   adapt_enable,
  output logic                                   loop_enable,
  output logic                                   loop_restart,
  output logic [PAIRS-1:0][LAG_BITS-1:0]         lag,
  output logic                                   lag_stale,
  output logic                                   coef_write,
  output logic [2:0]                             coef_index,
  output logic [COEF_BITS-1:0]                   coef_wdata,
  output logic [3:0]                             kp_common,
  output logic [3:0]                             ki_common,
  output logic [3:0]                             kp_lane,
  output logic [3:0]                             ki_lane,

  // deskew
  input  logic                                   deskew_start,
  input  logic                                   deskew_restart,
  input  logic                                   deskew_overflow,
  input  logic                                   mimo_valid,
  output logic [LANES-1:0][DL_ADDR_BITS-1:0]     delay,
  output logic                                   delay_stale
);

  // register port widths and map
  localparam int ADDR_BITS = 10;
  localparam int REG_BITS = 32;
  localparam int COUNT_BITS = 16;
  localparam int WDATA_BITS = 16;
  localparam int STICKY_BITS = 11;
  localparam logic [REG_BITS-1:0] ID_VALUE = 32'h4344_5201;
  localparam logic [ADDR_BITS-1:0] ADDR_ID = 10'h000;
  localparam logic [ADDR_BITS-1:0] ADDR_CONTROL = 10'h001;
  localparam logic [ADDR_BITS-1:0] ADDR_STATUS = 10'h002;
  localparam logic [ADDR_BITS-1:0] ADDR_STICKY = 10'h003;
  localparam logic [ADDR_BITS-1:0] ADDR_LOOP_STARTS = 10'h004;
  localparam logic [ADDR_BITS-1:0] ADDR_DESKEW_STARTS = 10'h005;
  localparam logic [ADDR_BITS-1:0] ADDR_LAG_COMMIT = 10'h006;
  localparam logic [ADDR_BITS-1:0] ADDR_DELAY_COMMIT = 10'h007;
  localparam logic [ADDR_BITS-1:0] ADDR_LOOP_GAIN = 10'h008;
  localparam logic [ADDR_BITS-3:0] BLOCK_LANE_CTRL = 8'h04;
  localparam logic [ADDR_BITS-3:0] BLOCK_DELAY = 8'h05;
  localparam logic [ADDR_BITS-3:0] BLOCK_LAG = 8'h06;
  localparam logic [ADDR_BITS-4:0] BLOCK_COEF = 7'h04;
  localparam logic [ADDR_BITS-3:0] BLOCK_PHASE = 8'h0A;
  localparam logic [15:0] LOOP_GAIN_DEFAULT = 16'hC6C6;
  localparam logic signed [LAG_BITS-1:0] LAG_HIGH = LAG_BITS'(LAG_MAX);
  localparam logic signed [LAG_BITS-1:0] LAG_LOW = -LAG_BITS'(LAG_MAX);

  // port handshake
  logic                      req_sync;
  logic                      req_seen;
  logic                      cfg_up;
  logic                      access_start;
  logic                      access_valid;
  logic [ADDR_BITS-1:0]      access_addr;
  logic                      access_we;
  logic [WDATA_BITS-1:0]     access_wdata;
  logic [REG_BITS-WDATA_BITS-1:0] unused_wdata;
  logic [REG_BITS-1:0]       read_data;
  logic                      address_listed;

  // registers
  logic [2:0]                control;
  logic [15:0]               loop_gain;
  logic [LANES-1:0][CTRL_BITS-1:0] lane_ctrl_reg;
  logic [COUNT_BITS-1:0]     loop_starts;
  logic [COUNT_BITS-1:0]     deskew_starts;
  logic [STICKY_BITS-1:0]    sticky;
  logic [STICKY_BITS-1:0]    sticky_set;
  logic [STICKY_BITS-1:0]    sticky_clear;
  logic [LANES-1:0][STATUS_BITS-1:0] status_seen;
  logic [LANES-1:0]          ctrl_pending;
  logic [LANES-1:0]          ctrl_send;

  // write decode
  logic                      write;
  logic                      write_control;
  logic                      write_sticky;
  logic                      write_lag_commit;
  logic                      write_delay_commit;
  logic                      write_loop_gain;
  logic [LANES-1:0]          write_lane_ctrl;
  logic [LANES-1:0]          write_delay;
  logic [PAIRS-1:0]          write_lag;
  logic                      write_coef;
  logic                      lag_commit;
  logic                      delay_commit;
  logic signed [LAG_BITS-1:0] lag_wdata;
  logic [DL_ADDR_BITS-1:0]   delay_wdata;

  // request synchronizers
  cdr_sync2 u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  // Resets to 1 so that core_state waits for a real low from clk_cfg, which
  // tells us that the clk_cfg side has seen this reset.
  cdr_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_sync_cfg_state (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_state),
    .q(cfg_up)
  );

  // request handshake
  // req_seen delays the request by one cycle behind cfg_up, because a clk_cfg
  // reset clears req_toggle and cfg_state together and their synchronizers can
  // resolve a cycle apart. The cleared toggle then always meets cfg_up low.
  assign access_start = core_state && cfg_up && !access_valid && (req_seen != ack_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= 1'b0;
      req_seen <= 1'b0;
      access_valid <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (!cfg_up) begin
        core_state <= 1'b1;
      end
      req_seen <= req_sync;
      access_valid <= access_start;
      if (!cfg_up) begin
        ack_toggle <= 1'b0;
      end else if (access_valid) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // The access fields and the read data change only around an access, and
  // the settings only on a write, so each group is clocked only then. The
  // gates of registers with a reset also open while it is asserted, so that
  // they take it on a clock edge as the others do when it begins with no
  // edge of its own, as at power-up.
  logic access_clk;
  logic settings_clk;
  logic lane_ctrl_clk;

  cdr_clock_gate u_access_gate (
    .clk(clk),
    .enable(access_start | access_valid),
    .test_mode(scan_en),
    .gated_clk(access_clk)
  );

  cdr_clock_gate u_settings_gate (
    .clk(clk),
    .enable(write || !rst_n),
    .test_mode(scan_en),
    .gated_clk(settings_clk)
  );

  cdr_clock_gate u_lane_ctrl_gate (
    .clk(clk),
    .enable(|ctrl_send || !rst_n),
    .test_mode(scan_en),
    .gated_clk(lane_ctrl_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_start) begin
      access_addr <= req_addr;
      access_we <= req_we;
      access_wdata <= req_wdata[WDATA_BITS-1:0];
    end
  end

  // No field lies above bit 15.
  assign unused_wdata = req_wdata[REG_BITS-1:WDATA_BITS];

  // write decode
  assign write = access_valid && access_we;
  assign write_control = write && access_addr == ADDR_CONTROL;
  assign write_sticky = write && access_addr == ADDR_STICKY;
  assign write_lag_commit = write && access_addr == ADDR_LAG_COMMIT;
  assign write_delay_commit = write && access_addr == ADDR_DELAY_COMMIT;
  assign write_loop_gain = write && access_addr == ADDR_LOOP_GAIN;
  assign write_coef = write && access_addr[ADDR_BITS-1:3] == BLOCK_COEF && access_addr[2:0] < 3'(NEIGHBORS);

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      write_lane_ctrl[n] = write && access_addr[ADDR_BITS-1:2] == BLOCK_LANE_CTRL && access_addr[1:0] == 2'(n);
      write_delay[n] = write && access_addr[ADDR_BITS-1:2] == BLOCK_DELAY && access_addr[1:0] == 2'(n);
    end
    for (int p = 0; p < PAIRS; p++) begin
      write_lag[p] = write && access_addr[ADDR_BITS-1:2] == BLOCK_LAG && access_addr[1:0] == 2'(p);
    end
  end

  assign lag_commit = write_lag_commit && access_wdata[COUNT_BITS-1:0] == loop_starts;
  assign delay_commit = write_delay_commit && access_wdata[COUNT_BITS-1:0] == deskew_starts;

  // limits on written values
  always_comb begin
    lag_wdata = access_wdata[LAG_BITS-1:0];
    if (lag_wdata > LAG_HIGH) begin
      lag_wdata = LAG_HIGH;
    end else if (lag_wdata < LAG_LOW) begin
      lag_wdata = LAG_LOW;
    end
    delay_wdata = access_wdata[DL_ADDR_BITS-1:0];
    if (delay_wdata > DL_ADDR_BITS'(DELAY_MAX)) begin
      delay_wdata = DL_ADDR_BITS'(DELAY_MAX);
    end
  end

  // settings
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 3'b111;
      loop_gain <= LOOP_GAIN_DEFAULT;
      lane_ctrl_reg <= {LANES{CTRL_DEFAULT}};
      delay <= '0;
      lag <= '0;
    end else begin
      if (write_control) begin
        control <= access_wdata[2:0];
      end
      if (write_loop_gain) begin
        loop_gain <= access_wdata[15:0];
      end
      for (int n = 0; n < LANES; n++) begin
        if (write_lane_ctrl[n]) begin
          lane_ctrl_reg[n] <= access_wdata[CTRL_BITS-1:0];
        end
        if (write_delay[n]) begin
          delay[n] <= delay_wdata;
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (write_lag[p]) begin
          lag[p] <= lag_wdata;
        end
      end
    end
  end

  assign correct_enable = control[0];
  assign adapt_enable = control[1];
  assign loop_enable = control[2];
  assign kp_common = loop_gain[3:0];
  assign ki_common = loop_gain[7:4];
  assign kp_lane = loop_gain[11:8];
  assign ki_lane = loop_gain[15:12];
  assign coef_index = access_addr[2:0];
  assign coef_wdata = access_wdata[COEF_BITS-1:0];

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_restart <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      loop_restart <= write_control && access_wdata[3];
      coef_write <= write_coef;
    end
  end

  // start counters and stale marks
  // A start in the same cycle as a matching commit leaves the mark set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_starts <= '0;
      deskew_starts <= '0;
      lag_stale <= 1'b1;
      delay_stale <= 1'b1;
    end else begin
      if (loop_start) begin
        loop_starts <= loop_starts + 1'b1;
      end
      if (deskew_start) begin
        deskew_starts <= deskew_starts + 1'b1;
      end
      if (loop_start || |write_lag) begin
        lag_stale <= 1'b1;
      end else if (lag_commit) begin
        lag_stale <= 1'b0;
      end
      if (deskew_start || |write_delay) begin
        delay_stale <= 1'b1;
      end else if (delay_commit) begin
        delay_stale <= 1'b0;
      end
    end
  end

  // sticky flags
  // A flag set in the cycle of its W1C write stays set.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      sticky_set[n] = lane_status[n][0] != status_seen[n][0];
      sticky_set[LANES+n] = lane_status[n][1] != status_seen[n][1];
    end
    sticky_set[2*LANES] = deskew_restart;
    sticky_set[2*LANES+1] = deskew_overflow;
    sticky_set[2*LANES+2] = access_valid && !address_listed;
  end

  assign sticky_clear = write_sticky ? access_wdata[STICKY_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen <= '0;
      sticky <= '0;
    end else begin
      status_seen <= lane_status;
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // lane_ctrl senders
  // A write leaves the control pending, and it goes out once the lane has
  // acknowledged the last change. The lane's copy and its acknowledge share
  // the core reset with this sender and start from the same defaults, and a
  // lane reset leaves them, so nothing is sent but a write.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      ctrl_send[n] = ctrl_pending[n] && (lane_ctrl_ack[n] == lane_ctrl_toggle[n]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_pending <= '0;
      lane_ctrl_toggle <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (write_lane_ctrl[n]) begin
          ctrl_pending[n] <= 1'b1;
        end else if (ctrl_send[n]) begin
          ctrl_pending[n] <= 1'b0;
        end
        if (ctrl_send[n]) begin
          lane_ctrl_toggle[n] <= !lane_ctrl_toggle[n];
        end
      end
    end
  end

  always_ff @(posedge lane_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ctrl <= {LANES{CTRL_DEFAULT}};
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (ctrl_send[n]) begin
          lane_ctrl[n] <= lane_ctrl_reg[n];
        end
      end
    end
  end

  // addresses of the register map
  always_comb begin
    address_listed = access_addr <= ADDR_LOOP_GAIN;
    if (access_addr[ADDR_BITS-1:2] == BLOCK_LANE_CTRL || access_addr[ADDR_BITS-1:2] == BLOCK_DELAY) begin
      address_listed = 1'b1;
    end
    if (access_addr[ADDR_BITS-1:2] == BLOCK_LAG && access_addr[1:0] < 2'(PAIRS)) begin
      address_listed = 1'b1;
    end
    if (access_addr[ADDR_BITS-1:3] == BLOCK_COEF && access_addr[2:0] < 3'(NEIGHBORS)) begin
      address_listed = 1'b1;
    end
    if (access_addr[ADDR_BITS-1:2] == BLOCK_PHASE) begin
      address_listed = 1'b1;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case (access_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONTROL: read_data[2:0] = control;
      ADDR_STATUS: read_data[10:0] = {delay_stale, lag_stale, mimo_valid, loop_set, lane_up};
      ADDR_STICKY: read_data[STICKY_BITS-1:0] = sticky;
      ADDR_LOOP_STARTS: read_data[COUNT_BITS-1:0] = loop_starts;
      ADDR_DESKEW_STARTS: read_data[COUNT_BITS-1:0] = deskew_starts;
      ADDR_LOOP_GAIN: read_data[15:0] = loop_gain;
      default: begin
        if (access_addr[ADDR_BITS-1:2] == BLOCK_LANE_CTRL) begin
          read_data[CTRL_BITS-1:0] = lane_ctrl_reg[access_addr[1:0]];
        end
        if (access_addr[ADDR_BITS-1:2] == BLOCK_DELAY) begin
          read_data[DL_ADDR_BITS-1:0] = delay[access_addr[1:0]];
        end
        if (access_addr[ADDR_BITS-1:2] == BLOCK_LAG && access_addr[1:0] < 2'(PAIRS)) begin
          read_data[LAG_BITS-1:0] = lag[access_addr[1:0]];
        end
        if (access_addr[ADDR_BITS-1:3] == BLOCK_COEF && access_addr[2:0] < 3'(NEIGHBORS)) begin
          read_data = REG_BITS'(signed'(coef[access_addr[2:0]]));
        end
        if (access_addr[ADDR_BITS-1:2] == BLOCK_PHASE) begin
          read_data[CODE_BITS-1:0] = phase_code[access_addr[1:0]];
        end
      end
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (access_valid) begin
      ack_rdata <= read_data;
    end
  end

  // each gated register is clocked whenever it loads
  a_access_clocked: assert property (@(posedge clk) access_start || access_valid |-> u_access_gate.enable);
  a_settings_clocked: assert property (@(posedge clk) write |-> u_settings_gate.enable);
  a_lane_ctrl_clocked: assert property (@(posedge clk) |ctrl_send |-> u_lane_ctrl_gate.enable);

  // A clk_cfg reset clears req_toggle and cfg_state together. A change of
  // req_sync that cfg_up follows down within one cycle must never start an
  // access, neither in the cycle it arrives nor in the next.
  a_reset_not_request: assert property (@(posedge clk)
    $past(req_sync != req_seen) && !cfg_up |-> !access_start && !(access_valid && req_seen != ack_toggle));

endmodule
