module corona_sag #(
  parameter int STABILIZERS = 768
) (
  input  logic [15:0] rx0_data,
  input  logic [15:0] rx1_data,
  input  logic [15:0] rx2_data,
  input  logic [15:0] rx3_data,
  input  logic [15:0] rx4_data,
  input  logic [15:0] rx5_data,
  input  logic [15:0] rx6_data,
  input  logic [15:0] rx7_data,
  input  logic        rx0_frame,
  input  logic        rx1_frame,
  input  logic        rx2_frame,
  input  logic        rx3_frame,
  input  logic        rx4_frame,
  input  logic        rx5_frame,
  input  logic        rx6_frame,
  input  logic        rx7_frame,
  input  logic        rx0_fclk,
  input  logic        rx1_fclk,
  input  logic        rx2_fclk,
  input  logic        rx3_fclk,
  input  logic        rx4_fclk,
  input  logic        rx5_fclk,
  input  logic        rx6_fclk,
  input  logic        rx7_fclk,
  output logic [15:0] tx0_data,
  output logic [15:0] tx1_data,
  output logic        tx0_frame,
  output logic        tx1_frame,
  output logic        tx0_fclk,
  output logic        tx1_fclk,
  input  logic        xoff,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  logic         core_reset_n;
  logic         reg_clock;

  logic [15:0]  rx_data [8];
  logic [7:0]   rx_frame;
  logic [7:0]   rx_fclk;

  logic [7:0]   lane_enable;
  logic [1:0]   type_enable;
  logic [7:0]   timeout;
  logic [7:0]   skew_timeout;

  logic [4:0]   round_tag;
  logic [1:0]   slot_open;
  logic [15:0]  slot_lane_enable;
  logic [1:0]   slot_clear;
  logic         round_write;
  logic [23:0]  round_wdata;
  logic         round_refused;
  logic [23:0]  round_count;

  logic [7:0]   count_valid;
  logic [7:0]   count_slot;
  logic [23:0]  count_feedline;
  logic [7:0]   count_error;
  logic [7:0]   lane_running;
  logic [7:0]   far_valid;
  logic [39:0]  far_tag;
  logic [7:0]   drop_parity;
  logic [7:0]   drop_stray;
  logic [7:0]   drop_overrun;
  logic [7:0]   drop_next;
  logic [7:0]   drop_late;
  logic [7:0]   drop_duplicate;
  logic [7:0]   write_valid;
  logic [7:0]   write_slot;
  logic [79:0]  write_index;
  logic [15:0]  write_code;

  logic [7:0]   map_valid;
  logic         map_write;
  logic [5:0]   map_address;
  logic [27:0]  map_wdata;
  logic [223:0] map_rdata;
  logic [7:0]   map_done;

  logic         close_valid;
  logic         close_slot;
  logic [23:0]  close_count;
  logic [63:0]  close_mask;
  logic         send_start;
  logic         send_done;

  logic         read_valid;
  logic         read_slot;
  logic [4:0]   read_row;
  logic [31:0]  row_event;
  logic [31:0]  row_leak;

  logic         flit_valid;
  logic [31:0]  flit;
  logic         hist_write;
  logic         hist_sram;
  logic [7:0]   hist_addr;
  logic [127:0] hist_data;

  logic         history_valid;
  logic [10:0]  history_address;
  logic [31:0]  history_data;
  logic         history_done;

  logic         access_valid;
  logic         access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;

  // core reset
  reset_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clock(core_clk),
    .reset_n_async(core_rst_n),
    .reset_n(core_reset_n)
  );

  // inbound lanes
  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;
  assign rx_data[4] = rx4_data;
  assign rx_data[5] = rx5_data;
  assign rx_data[6] = rx6_data;
  assign rx_data[7] = rx7_data;
  assign rx_frame = {rx7_frame, rx6_frame, rx5_frame, rx4_frame, rx3_frame, rx2_frame, rx1_frame, rx0_frame};
  assign rx_fclk = {rx7_fclk, rx6_fclk, rx5_fclk, rx4_fclk, rx3_fclk, rx2_fclk, rx1_fclk, rx0_fclk};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_clock;
    logic [33:0] capture_word;
    logic        rec_valid;
    logic [15:0] rec_data;

    clock_mux u_clock_mux (
      .clock_func(rx_fclk[lane]),
      .clock_test(core_clk),
      .select_test(test_mode),
      .clock_out(lane_clock)
    );

    rx_capture u_rx_capture (
      .clock(lane_clock),
      .data(rx_data[lane]),
      .frame(rx_frame[lane]),
      .word(capture_word)
    );

    rx_fifo u_rx_fifo (
      .write_clock(lane_clock),
      .read_clock(core_clk),
      .core_rst_n(core_rst_n),
      .rx_rst_n(rx_rst_n),
      .core_reset_n(core_reset_n),
      .scan_en(scan_en),
      .write_word(capture_word),
      .read_running(lane_running[lane]),
      .rec_valid(rec_valid),
      .rec_data(rec_data)
    );

    map_lookup #(
      .STABILIZERS(STABILIZERS)
    ) u_map_lookup (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .rec_valid(rec_valid),
      .rec_data(rec_data),
      .lane_enable(lane_enable[lane]),
      .type_enable(type_enable),
      .round_tag(round_tag),
      .slot_open(slot_open),
      .slot_lane_enable(slot_lane_enable[2*lane +: 2]),
      .slot_clear(slot_clear),
      .map_valid(map_valid[lane]),
      .map_write(map_write),
      .map_address(map_address),
      .map_wdata(map_wdata),
      .map_rdata(map_rdata[28*lane +: 28]),
      .map_done(map_done[lane]),
      .count_valid(count_valid[lane]),
      .count_slot(count_slot[lane]),
      .count_feedline(count_feedline[3*lane +: 3]),
      .count_error(count_error[lane]),
      .far_valid(far_valid[lane]),
      .far_tag(far_tag[5*lane +: 5]),
      .drop_parity(drop_parity[lane]),
      .drop_stray(drop_stray[lane]),
      .drop_overrun(drop_overrun[lane]),
      .drop_next(drop_next[lane]),
      .drop_late(drop_late[lane]),
      .drop_duplicate(drop_duplicate[lane]),
      .write_valid(write_valid[lane]),
      .write_slot(write_slot[lane]),
      .write_index(write_index[10*lane +: 10]),
      .write_code(write_code[2*lane +: 2])
    );
  end

  // round window and array
  round_window #(
    .STABILIZERS(STABILIZERS)
  ) u_round_window (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .lane_enable(lane_enable),
    .timeout(timeout),
    .skew_timeout(skew_timeout),
    .count_valid(count_valid),
    .count_slot(count_slot),
    .count_feedline(count_feedline),
    .count_error(count_error),
    .drop_next(drop_next),
    .lane_running(lane_running),
    .far_valid(far_valid),
    .far_tag(far_tag),
    .round_write(round_write),
    .round_wdata(round_wdata),
    .round_refused(round_refused),
    .round_count(round_count),
    .round_tag(round_tag),
    .slot_open(slot_open),
    .slot_lane_enable(slot_lane_enable),
    .slot_clear(slot_clear),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_count(close_count),
    .close_mask(close_mask),
    .send_start(send_start),
    .send_done(send_done)
  );

  stabilizer_array #(
    .STABILIZERS(STABILIZERS)
  ) u_stabilizer_array (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_index(write_index),
    .write_code(write_code),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_row(read_row),
    .row_event(row_event),
    .row_leak(row_leak)
  );

  // packer, history and outbound lanes
  event_packer #(
    .STABILIZERS(STABILIZERS)
  ) u_event_packer (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .xoff(xoff),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_count(close_count),
    .close_mask(close_mask),
    .send_start(send_start),
    .send_done(send_done),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_row(read_row),
    .row_event(row_event),
    .row_leak(row_leak),
    .flit_valid(flit_valid),
    .flit(flit),
    .hist_write(hist_write),
    .hist_sram(hist_sram),
    .hist_addr(hist_addr),
    .hist_data(hist_data)
  );

  history u_history (
    .clock(core_clk),
    .hist_write(hist_write),
    .hist_sram(hist_sram),
    .hist_addr(hist_addr),
    .hist_data(hist_data),
    .read_valid(history_valid),
    .read_address(history_address),
    .read_data(history_data),
    .read_done(history_done)
  );

  tx_lane u_tx_lane_0 (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .flit_valid(flit_valid),
    .flit_half(flit[15:0]),
    .data(tx0_data),
    .frame(tx0_frame),
    .fclk(tx0_fclk)
  );

  tx_lane u_tx_lane_1 (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .flit_valid(flit_valid),
    .flit_half(flit[31:16]),
    .data(tx1_data),
    .frame(tx1_frame),
    .fclk(tx1_fclk)
  );

  // register port
  clock_mux u_reg_clock_mux (
    .clock_func(reg_clk),
    .clock_test(core_clk),
    .select_test(test_mode),
    .clock_out(reg_clock)
  );

  reg_port u_reg_port (
    .reg_clock(reg_clock),
    .reg_rst_n(reg_rst_n),
    .core_clock(core_clk),
    .core_reset_n(core_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  reg_block #(
    .STABILIZERS(STABILIZERS)
  ) u_reg_block (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .lane_enable(lane_enable),
    .type_enable(type_enable),
    .timeout(timeout),
    .skew_timeout(skew_timeout),
    .round_write(round_write),
    .round_wdata(round_wdata),
    .round_refused(round_refused),
    .round_count(round_count),
    .drop_parity(drop_parity),
    .drop_stray(drop_stray),
    .drop_overrun(drop_overrun),
    .drop_late(drop_late),
    .drop_duplicate(drop_duplicate),
    .map_valid(map_valid),
    .map_write(map_write),
    .map_address(map_address),
    .map_wdata(map_wdata),
    .map_rdata(map_rdata),
    .map_done(map_done),
    .history_valid(history_valid),
    .history_address(history_address),
    .history_data(history_data),
    .history_done(history_done)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
