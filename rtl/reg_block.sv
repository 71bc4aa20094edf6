module reg_block #(
  parameter int STABILIZERS = 768
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic [7:0]   lane_enable,
  output logic [1:0]   type_enable,
  output logic [7:0]   timeout,
  output logic [7:0]   skew_timeout,
  output logic         round_write,
  output logic [23:0]  round_wdata,
  input  logic         round_refused,
  input  logic [23:0]  round_count,
  input  logic [7:0]   drop_parity,
  input  logic [7:0]   drop_stray,
  input  logic [7:0]   drop_overrun,
  input  logic [7:0]   drop_late,
  input  logic [7:0]   drop_duplicate,
  output logic [7:0]   map_valid,
  output logic         map_write,
  output logic [5:0]   map_address,
  output logic [27:0]  map_wdata,
  input  logic [223:0] map_rdata,
  input  logic [7:0]   map_done,
  output logic         history_valid,
  output logic [10:0]  history_address,
  input  logic [31:0]  history_data,
  input  logic         history_done
);

  localparam logic [31:0] IDENTIFIER = 32'hC05A0000 + 32'(STABILIZERS);
  localparam logic [7:0] TIMEOUT_RESET = 8'(STABILIZERS / 8 + STABILIZERS / 16 + 8);
  localparam logic [7:0] SKEW_TIMEOUT_RESET = 8'(STABILIZERS / 16 - 8);

  logic        control_enable;
  logic        control_clock;
  logic [9:0]  control;
  logic        timers_enable;
  logic        timers_clock;
  logic [15:0] timers;
  logic [2:0]  status;
  logic [2:0]  status_set;
  logic [2:0]  status_clear;
  // verilator lint_off MULTIDRIVEN
  // each counter behind its own clock gate
  logic [15:0] drop_count [5];
  // verilator lint_on MULTIDRIVEN
  logic [15:0] drop_count_copy [5];
  logic [7:0]  drop_pulses [5];
  logic [4:0]  drop_clear;
  logic [4:0]  drop_enable;
  logic [3:0]  drop_increment [5];
  logic [16:0] drop_sum [5];
  logic [2:0]  lane;
  logic        map_select;
  logic        map_allowed;
  logic        history_select;
  logic        immediate;
  logic        complete;
  logic        read_clock;
  logic [31:0] read_value;

  // decode
  assign lane = access_addr[8:6];
  assign map_select = access_addr[11:9] == 3'b001;
  assign map_allowed = map_select & ~lane_enable[lane];
  assign history_select = access_addr[11];
  assign immediate = ~(access_write & (access_addr == 12'h002)) & ~map_allowed & ~(history_select & ~access_write);

  // control and timers
  assign control_enable = ~reset_n | (access_valid & access_write & (access_addr == 12'h001));
  assign timers_enable = ~reset_n | (access_valid & access_write & (access_addr == 12'h003));

  clock_gate u_control_gate (
    .clock       (clock),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!reset_n) begin
      control <= 10'h300;
    end else begin
      control <= access_wdata[9:0];
    end
  end

  clock_gate u_timers_gate (
    .clock       (clock),
    .enable      (timers_enable),
    .test_enable (scan_en),
    .gated_clock (timers_clock)
  );

  always_ff @(posedge timers_clock) begin
    if (!reset_n) begin
      timers <= {SKEW_TIMEOUT_RESET, TIMEOUT_RESET};
    end else begin
      timers <= access_wdata[15:0];
    end
  end

  assign lane_enable = control[7:0];
  assign type_enable = control[9:8];
  assign timeout = timers[7:0];
  assign skew_timeout = timers[15:8];

  // status, set wins over clear
  assign status_set[0] = access_valid & map_select & lane_enable[lane];
  assign status_set[1] = round_refused;
  assign status_set[2] = access_valid & access_write & (history_select | (access_addr == 12'h000));
  assign status_clear = (access_valid & access_write & (access_addr == 12'h004)) ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status <= 3'b000;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // drop counters
  // read through a copy of the whole array, because an array read by index is taken for a memory, which may
  // have only one write clock
  assign drop_count_copy = drop_count;

  assign drop_pulses[0] = drop_parity;
  assign drop_pulses[1] = drop_stray;
  assign drop_pulses[2] = drop_overrun;
  assign drop_pulses[3] = drop_late;
  assign drop_pulses[4] = drop_duplicate;

  always_comb begin
    for (int counter = 0; counter < 5; counter++) begin
      drop_clear[counter] = access_valid & access_write & (access_addr == 12'h010 + 12'(counter));
      drop_enable[counter] = ~reset_n | drop_clear[counter] | (drop_pulses[counter] != 8'd0);
    end
  end

  always_comb begin
    for (int counter = 0; counter < 5; counter++) begin
      drop_increment[counter] = 4'd0;
      for (int index = 0; index < 8; index++) begin
        drop_increment[counter] = drop_increment[counter] + {3'd0, drop_pulses[counter][index]};
      end
      drop_sum[counter] = {1'b0, drop_count_copy[counter]} + {13'd0, drop_increment[counter]};
    end
  end

  for (genvar counter = 0; counter < 5; counter++) begin : g_drop
    logic drop_clock;

    clock_gate u_drop_gate (
      .clock       (clock),
      .enable      (drop_enable[counter]),
      .test_enable (scan_en),
      .gated_clock (drop_clock)
    );

    always_ff @(posedge drop_clock) begin
      if (!reset_n | drop_clear[counter]) begin
        drop_count[counter] <= 16'd0;
      end else if (drop_sum[counter][16]) begin
        drop_count[counter] <= 16'hFFFF;
      end else begin
        drop_count[counter] <= drop_sum[counter][15:0];
      end
    end
  end

  // round, map and history requests
  assign round_wdata = access_wdata[23:0];
  assign map_write = access_write;
  assign map_address = access_addr[5:0];
  assign map_wdata = access_wdata[27:0];
  assign history_address = access_addr[10:0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      round_write <= 1'b0;
      map_valid <= 8'd0;
      history_valid <= 1'b0;
    end else begin
      round_write <= access_valid & access_write & (access_addr == 12'h002);
      for (int index = 0; index < 8; index++) begin
        map_valid[index] <= access_valid & map_allowed & (lane == index[2:0]);
      end
      history_valid <= access_valid & history_select & ~access_write;
    end
  end

  // read data
  always_comb begin
    if (history_select) begin
      read_value = history_data;
    end else if (map_select) begin
      read_value = {4'd0, map_rdata[28*lane +: 28] & {28{~lane_enable[lane]}}};
    end else begin
      case (access_addr)
        12'h000: read_value = IDENTIFIER;
        12'h001: read_value = {22'd0, control};
        12'h002: read_value = {8'd0, round_count};
        12'h003: read_value = {16'd0, timers};
        12'h004: read_value = {29'd0, status};
        12'h010: read_value = {16'd0, drop_count_copy[0]};
        12'h011: read_value = {16'd0, drop_count_copy[1]};
        12'h012: read_value = {16'd0, drop_count_copy[2]};
        12'h013: read_value = {16'd0, drop_count_copy[3]};
        12'h014: read_value = {16'd0, drop_count_copy[4]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // completion
  // a ROUND write completes together with round_refused, one cycle after round_write, and the
  // done still has to cross to reg_clk, so the status bit is set before it can be read
  assign complete = (access_valid & immediate) | round_write | (|map_done) | history_done;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= complete;
    end
  end

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    access_rdata <= read_value;
  end

endmodule
