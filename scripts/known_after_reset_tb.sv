`timescale 1ns/1ps

`ifndef DUT
`define DUT corona_sag
`endif

module known_after_reset_tb;

  localparam int LANES = 8;

  logic [15:0] rx_data [LANES];
  logic        rx_frame [LANES];
  logic        rx_fclk [LANES];
  logic [15:0] tx0_data;
  logic [15:0] tx1_data;
  logic        tx0_frame;
  logic        tx1_frame;
  logic        tx0_fclk;
  logic        tx1_fclk;
  logic        xoff = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `DUT dut (
    .rx0_data(rx_data[0]),
    .rx1_data(rx_data[1]),
    .rx2_data(rx_data[2]),
    .rx3_data(rx_data[3]),
    .rx4_data(rx_data[4]),
    .rx5_data(rx_data[5]),
    .rx6_data(rx_data[6]),
    .rx7_data(rx_data[7]),
    .rx0_frame(rx_frame[0]),
    .rx1_frame(rx_frame[1]),
    .rx2_frame(rx_frame[2]),
    .rx3_frame(rx_frame[3]),
    .rx4_frame(rx_frame[4]),
    .rx5_frame(rx_frame[5]),
    .rx6_frame(rx_frame[6]),
    .rx7_frame(rx_frame[7]),
    .rx0_fclk(rx_fclk[0]),
    .rx1_fclk(rx_fclk[1]),
    .rx2_fclk(rx_fclk[2]),
    .rx3_fclk(rx_fclk[3]),
    .rx4_fclk(rx_fclk[4]),
    .rx5_fclk(rx_fclk[5]),
    .rx6_fclk(rx_fclk[6]),
    .rx7_fclk(rx_fclk[7]),
    .tx0_data(tx0_data),
    .tx1_data(tx1_data),
    .tx0_frame(tx0_frame),
    .tx1_frame(tx1_frame),
    .tx0_fclk(tx0_fclk),
    .tx1_fclk(tx1_fclk),
    .xoff(xoff),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #0.44445 core_clk = ~core_clk;
  always #10 reg_clk = ~reg_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      rx_fclk[lane] = 1'b0;
      rx_data[lane] = '0;
      rx_frame[lane] = 1'b0;
      #(0.13 + 0.21 * lane);
      forever #0.8889 rx_fclk[lane] = ~rx_fclk[lane];
    end
  end

`ifdef INTERNAL_CONTROLS
  logic [LANES-1:0] rec_valid;
  logic [LANES-1:0] write_ready;
  logic [LANES-1:0] read_ready;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_internal
    assign rec_valid[lane] = dut.g_lane[lane].rec_valid;
    assign write_ready[lane] = dut.g_lane[lane].u_rx_fifo.write_ready;
    assign read_ready[lane] = dut.g_lane[lane].u_rx_fifo.read_ready;
  end
`endif

  // controls watched from the end of reset
  logic watching = 1'b0;
  int unknown = 0;
  int frames = 0;
  int acks = 0;
  string first_unknown = "";

  task automatic watch(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown < 20) begin
          $display("%t  %s bit %0d is %b", $realtime, name, bit_index, value[bit_index]);
        end
        if (first_unknown == "") begin
          first_unknown = name;
        end
        unknown++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      watch("reg_ack", reg_ack, 1);
      watch("tx0_frame", tx0_frame, 1);
      watch("tx1_frame", tx1_frame, 1);
      watch("tx0_fclk", tx0_fclk, 1);
      watch("tx1_fclk", tx1_fclk, 1);
`ifdef INTERNAL_CONTROLS
      for (int lane = 0; lane < LANES; lane++) begin
        watch($sformatf("lane %0d rec_valid", lane), rec_valid[lane], 1);
        watch($sformatf("lane %0d write_ready", lane), write_ready[lane], 1);
        watch($sformatf("lane %0d read_ready", lane), read_ready[lane], 1);
      end
      watch("count_valid", dut.count_valid, 8);
      watch("far_valid", dut.far_valid, 8);
      watch("write_valid", dut.write_valid, 8);
      watch("drop_parity", dut.drop_parity, 8);
      watch("drop_stray", dut.drop_stray, 8);
      watch("drop_overrun", dut.drop_overrun, 8);
      watch("drop_late", dut.drop_late, 8);
      watch("drop_duplicate", dut.drop_duplicate, 8);
      watch("map_valid", dut.map_valid, 8);
      watch("map_done", dut.map_done, 8);
      watch("slot_open", dut.slot_open, 2);
      watch("slot_clear", dut.slot_clear, 2);
      watch("round_write", dut.round_write, 1);
      watch("round_refused", dut.round_refused, 1);
      watch("close_valid", dut.close_valid, 1);
      watch("send_start", dut.send_start, 1);
      watch("send_done", dut.send_done, 1);
      watch("read_valid", dut.read_valid, 1);
      watch("flit_valid", dut.flit_valid, 1);
      watch("hist_write", dut.hist_write, 1);
      watch("history_valid", dut.history_valid, 1);
      watch("history_done", dut.history_done, 1);
      watch("access_valid", dut.access_valid, 1);
      watch("access_done", dut.access_done, 1);
`endif
      frames += (tx0_frame === 1'b1);
    end
  end

  task automatic finish_run(string trouble);
    if (unknown > 0) begin
      $error("KNOWN FAIL  %0d unknown control values after reset, first on %s%s", unknown, first_unknown, trouble);
    end else if (trouble != "") begin
      $error("KNOWN FAIL %s", trouble);
    end else if (frames == 0) begin
      $error("KNOWN FAIL  no flit was sent, so the tx frames were not exercised");
    end else begin
      $display("KNOWN PASS  controls known after reset, %0d register accesses, tx0_frame high in %0d cycles", acks,
               frames);
    end
    $finish;
  endtask

  // four-phase register access
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      begin
        #2000;
        finish_run($sformatf("; no reg_ack for the access to %h", address));
      end
    join_any
    disable fork;
    read_data = reg_rdata;
    acks++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    fork
      wait (reg_ack === 1'b0);
      begin
        #2000;
        finish_run($sformatf("; reg_ack stays high after the access to %h", address));
      end
    join_any
    disable fork;
  endtask

  // one record on each edge of the lane clock, changing half a unit interval after the edge
  function automatic logic [15:0] record(int feedline, int tone, int tag, int state);
    logic [15:0] value;
    value = {feedline[2:0], tone[3:0], tag[4:0], state[1:0], 1'b0, 1'b0};
    value[1] = ^value[15:2];
    return value;
  endfunction

  task automatic send(int lane, logic [15:0] beats [$]);
    foreach (beats[index]) begin
      @(rx_fclk[lane]);
      #0.44445;
      rx_data[lane] = beats[index];
      rx_frame[lane] = 1'b1;
    end
    @(rx_fclk[lane]);
    #0.44445;
    rx_data[lane] = '0;
    rx_frame[lane] = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [15:0] beats [$];

    // every reset at its minimum length, all from time zero
    #20 rx_rst_n = 1'b1;
    #40 reg_rst_n = 1'b1;
    #40 core_rst_n = 1'b1;
    #200;
    watching = 1'b1;

    access(1'b0, 12'h000, '0, value);
    $display("%t  ID %h", $realtime, value);

    // map tones 0 and 1 of feedline 0 in lanes 0 and 1, then enable those lanes
    for (int lane = 0; lane < 2; lane++) begin
      logic [13:0] even_entry;
      logic [13:0] odd_entry;
      even_entry = {2'b00, 1'b1, 1'b0, 10'(4 * lane)};
      odd_entry = {2'b00, 1'b1, 1'b1, 10'(4 * lane + 1)};
      access(1'b1, 12'h200 | 12'(lane << 6), {4'h0, odd_entry, even_entry}, value);
    end
    access(1'b1, 12'h001, 32'h0000_0303, value);

    // a few records of round 0, which closes by its timer
    for (int lane = 0; lane < 2; lane++) begin
      beats = {record(0, 0, 0, lane), record(0, 1, 0, 1), record(0, 0, 0, 2)};
      fork
        automatic int this_lane = lane;
        automatic logic [15:0] these_beats [$] = beats;
        send(this_lane, these_beats);
      join_none
    end

    #1000;
    access(1'b0, 12'h010, '0, value);
    $display("%t  PARITY_DROPS %h", $realtime, value);
    #500;

    finish_run("");
  end

endmodule
