`timescale 1ns/1ps

`ifndef DUT
`define DUT corona_sag
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 160;

  logic [15:0] rx0_data = '0;
  logic [15:0] rx1_data = '0;
  logic [15:0] rx2_data = '0;
  logic [15:0] rx3_data = '0;
  logic [15:0] rx4_data = '0;
  logic [15:0] rx5_data = '0;
  logic [15:0] rx6_data = '0;
  logic [15:0] rx7_data = '0;
  logic        rx0_frame = 1'b0;
  logic        rx1_frame = 1'b0;
  logic        rx2_frame = 1'b0;
  logic        rx3_frame = 1'b0;
  logic        rx4_frame = 1'b0;
  logic        rx5_frame = 1'b0;
  logic        rx6_frame = 1'b0;
  logic        rx7_frame = 1'b0;
  logic        rx0_fclk = 1'b0;
  logic        rx1_fclk = 1'b0;
  logic        rx2_fclk = 1'b0;
  logic        rx3_fclk = 1'b0;
  logic        rx4_fclk = 1'b0;
  logic        rx5_fclk = 1'b0;
  logic        rx6_fclk = 1'b0;
  logic        rx7_fclk = 1'b0;
  logic [15:0] tx0_data;
  logic [15:0] tx1_data;
  logic        tx0_frame;
  logic        tx1_frame;
  logic        tx0_fclk;
  logic        tx1_fclk;
  logic        xoff = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rx_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `DUT dut (.*);

  // shift clock, 10 ns, low in the first half of each cycle
  always begin
    #5 core_clk = 1'b1;
    #5 core_clk = 1'b0;
  end

  int cycles [CHAINS];
  bit invert [CHAINS];
  bit driven [CHAINS][$];
  logic sampled [CHAINS][$];
  int total;
  int failures;

  // lfsr, a different start for each chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // cycles after which the driven pattern comes out unchanged or inverted, or -1
  function automatic int found_offset(int chain, bit flip);
    for (int offset = 0; offset < total - 32; offset++) begin
      automatic bit match = 1'b1;
      for (int cycle = offset; cycle < total && match; cycle++) begin
        if (sampled[chain][cycle] !== (driven[chain][cycle - offset] ^ flip)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return offset;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("cycles_%0d=%%d", chain), cycles[chain])) begin
        $fatal(1, "no +cycles_%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $fatal(1, "no +invert_%0d", chain);
      end
      invert[chain] = value[0];
      if (cycles[chain] > longest) begin
        longest = cycles[chain];
      end
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    total = longest + EXTRA;

    // sample scan_out and then drive scan_in, both in the low half before the rising edge
    #2.4;
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain].push_back(scan_out[chain]);
      end
      #0.1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        driven[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
      #9.9;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int compared = 0;
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int cycle = cycles[chain]; cycle < total; cycle++) begin
        compared++;
        if (sampled[chain][cycle] !== (driven[chain][cycle - cycles[chain]] ^ invert[chain])) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (mismatches == 0 && compared >= EXTRA) begin
        $display("chain %2d  PASS  %0d bits out after %0d cycles, %s", chain, compared, cycles[chain],
                 invert[chain] ? "inverted" : "not inverted");
      end else begin
        automatic int straight = found_offset(chain, 1'b0);
        automatic int flipped = found_offset(chain, 1'b1);
        failures++;
        $display("chain %2d  FAIL  %0d of %0d bits differ from cycle %0d; expected after %0d cycles %s; seen: %s",
                 chain, mismatches, compared, first, cycles[chain], invert[chain] ? "inverted" : "not inverted",
                 straight >= 0 ? $sformatf("after %0d cycles not inverted", straight) :
                 flipped >= 0 ? $sformatf("after %0d cycles inverted", flipped) : "no shifted copy of the pattern");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS  %0d chains shifted %0d cycles", CHAINS, total);
    end else begin
      $error("SCAN FAIL  %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
