`timescale 1ns/1ps

module corona_sag_tb;
  import corona_sag_tb_pkg::*;

  typedef struct {
    bit frame;
    bit [15:0] data;
    int round;
    bit guar;
  } beat_t;

  // round modifiers
  localparam int M_MISSING = 1;
  localparam int M_PARITY = 2;
  localparam int M_STATE3 = 4;
  localparam int M_DUP = 8;
  localparam int M_DUPSHORT = 16;
  localparam int M_FAR1 = 32;
  localparam int M_FAR3 = 64;
  localparam int M_FAR4 = 128;
  localparam int M_STRAY = 256;
  localparam int M_STOPHALF = 512;
  localparam int M_HALFLANE = 1024;
  localparam int M_DUPALL = 2048;

  logic [15:0] rx_data [8];
  logic        rx_frame [8];
  logic        rx_fclk [8];
  logic [15:0] tx0_data;
  logic [15:0] tx1_data;
  logic        tx0_frame;
  logic        tx1_frame;
  logic        tx0_fclk;
  logic        tx1_fclk;
  logic        xoff;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_clk;
  logic        core_rst_n;
  logic        rx_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  corona_sag dut (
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

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.8889;
  int core_hi_ps = 444;
  int core_lo_ps = 445;
  int rx_half_ps = 889;
  int reg_ps = 20000;
  int reg_phase_ps = 0;
  real watchdog_us = 200.0;
  bit cfg_done = 0;
  bit model_on = 0;
  int n = 1024;
  int f = 16;
  int rpl = 128;
  int npay = 64;
  int verbose = 0;

  sag_model_c m;
  prng_c rng;
  prng_c lane_rng [8];
  int errors = 0;
  int error_prints = 0;

  // lanes
  int rx_phase_ps [8];
  bit rx_stop [8];
  int rx_drift_ps [8];
  bit drift_on = 0;
  int beats_done [8];
  beat_t cur_beat [8];
  beat_t lane_q [8][$];
  bit idle_noise = 0;

  // traffic
  bit traffic_on = 0;
  int next_round = 0;
  int traffic_end = -1;
  bit [7:0] traffic_lanes = 8'hFF;
  bit [7:0] run_lanes = 8'hFF;
  int mods [int];
  int far_at [int];
  int short_line [int];
  bit unprot [int];
  bit protect_on = 1;
  bit [27:0] map_img [8][64];
  real first_rec_t [longint];
  bit collide_mode = 0;
  int pair_lane_a [$];
  int pair_idx_a [$];
  int pair_lane_b [$];
  int pair_idx_b [$];
  int pair_shift [$];

  // register port
  bit acc_active = 0;
  real acc_t_req = 0.0;
  real last_ack_rise = 0.0;
  int acc_count = 0;
  real acc_time_max = 0.0;

  // resets
  real core_assert_t = 0.0;
  real rx_assert_t = 0.0;
  bit core_in_reset = 0;
  bit rx_in_reset = 0;

  // tx side
  bit tx_check_on = 0;
  int core_low_edges = 0;
  int since_release = 0;
  bit fclk_started = 0;
  logic last_fclk = 0;
  int xoff_count = 0;
  bit beat_forbidden = 0;
  bit beat_forbidden_q = 0;
  bit beat_pause_ok = 0;
  bit beat_pause_ok_q = 0;
  obs_round_c cur_obs = null;
  int obs_flits = 0;
  real header_t [int];
  real done_t [int];
  real header_launch [int];
  obs_round_c sent_rounds [int];
  int last_done_count = -1;
  int round_out_max = 0;
  int rounds_out = 0;
  real last_frame_t = 0.0;
  real xoff_rise_t = 0.0;
  real xoff_fall_t = -1.0e9;
  real stop_t [8];
  real rx_fall_t [8];
  bit rx_stopped [8];
  bit reg_traffic_on = 0;

  function automatic real now_cyc();
    return $realtime / period_ns;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, msg);
      error_prints++;
    end
  endfunction

  task automatic wait_ps(int ps);
    #(ps / 1000.0);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // clocks

  initial begin
    core_clk = 0;
    wait (cfg_done);
    forever begin
      wait_ps(core_lo_ps);
      core_clk = 1;
      wait_ps(core_hi_ps);
      core_clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    wait (cfg_done);
    wait_ps(reg_phase_ps);
    forever begin
      wait_ps(reg_ps / 2);
      reg_clk = 1;
      wait_ps(reg_ps - reg_ps / 2);
      reg_clk = 0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane

    initial begin
      int lo_ps;
      int step;
      int periods;
      rx_fclk[i] = 0;
      wait (cfg_done);
      wait_ps(rx_phase_ps[i]);
      periods = 0;
      forever begin
        if (rx_stop[i]) begin
          rx_stopped[i] = 1;
          wait (!rx_stop[i]);
          rx_stopped[i] = 0;
        end
        lo_ps = rx_half_ps;
        periods++;
        // slow wander of the lane phase, bounded so the FIFO stays centered
        if (drift_on && periods % 16 == 0) begin
          step = lane_rng[i].range(-1, 1);
          if (rx_drift_ps[i] >= 60) step = -1;
          if (rx_drift_ps[i] <= -60) step = 1;
          rx_drift_ps[i] += step;
          lo_ps += step;
        end
        rx_fclk[i] = 1;
        wait_ps(rx_half_ps);
        rx_fclk[i] = 0;
        rx_fall_t[i] = now_cyc();
        wait_ps(lo_ps);
      end
    end

    initial begin
      beat_t b;
      rx_data[i] = 0;
      rx_frame[i] = 0;
      cur_beat[i].frame = 0;
      cur_beat[i].data = 0;
      cur_beat[i].round = -1;
      cur_beat[i].guar = 0;
      wait (cfg_done);
      forever begin
        @(rx_fclk[i]);
        if (cur_beat[i].frame) log_record(i, cur_beat[i]);
        // center-aligned: the next beat changes midway between edges
        wait_ps(rx_half_ps / 2);
        if (lane_q[i].size() > 0) b = lane_q[i].pop_front();
        else b = idle_beat(i);
        beats_done[i]++;
        cur_beat[i] = b;
        rx_data[i] = b.data;
        rx_frame[i] = b.frame;
      end
    end

  end

  function automatic beat_t idle_beat(int lane);
    beat_t b;
    b.frame = 0;
    b.data = idle_noise ? 16'(lane_rng[lane].next()) : 16'h0;
    b.round = -1;
    b.guar = 0;
    return b;
  endfunction

  function automatic void log_record(int lane, beat_t b);
    bit g;
    longint key;
    if (!model_on) return;
    g = b.guar && protect_on && protected_round(b.round);
    m.add_record(lane, b.data, now_cyc(), b.round, g);
    if (b.round >= 0) begin
      key = longint'(b.round) * 8 + lane;
      if (!first_rec_t.exists(key)) begin
        first_rec_t[key] = now_cyc();
        if (verbose > 1) $display("%0.1f ns: first record of round %0d on lane %0d", $realtime, b.round, lane);
      end
    end
  endfunction

  // records and rounds

  function automatic bit [15:0] make_record(int fl, int tone, int tag, int state);
    bit [15:0] d;
    d[15:13] = fl[2:0];
    d[12:9] = tone[3:0];
    d[8:4] = tag[4:0];
    d[3:2] = state[1:0];
    d[0] = rng.below(2);
    d[1] = ^d[15:2];
    return d;
  endfunction

  function automatic bit [15:0] retag(bit [15:0] d, int tag);
    d[8:4] = tag[4:0];
    d[1] = ^d[15:2];
    return d;
  endfunction

  function automatic int random_state();
    if (rng.chance(1, 16)) return 2;
    return rng.below(2);
  endfunction

  function automatic void shuffle(ref int order[$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = rng.below(i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
  endfunction

  function automatic int first_lane(bit [7:0] lanes, int skip);
    for (int l = 0; l < 8; l++) if (lanes[l]) begin
      if (skip == 0) return l;
      skip--;
    end
    return 0;
  endfunction

  // order of one lane's records in a round; in the collision run the second
  // lane of each pair sends its tone in the same beat as the first lane, or
  // a fixed number of beats later
  function automatic void lane_order(int lane, ref int order[$], ref int pos_a[int]);
    int slot[$];
    int rest[$];
    int fixed[int];
    order.delete();
    if (!collide_mode || lane == pair_lane_a[0]) begin
      for (int idx = 0; idx < rpl; idx++) order.push_back(idx);
      shuffle(order);
      return;
    end
    for (int p = 0; p < rpl; p++) slot.push_back(-1);
    foreach (pair_lane_b[k]) begin
      if (pair_lane_b[k] == lane && pair_lane_a[k] != lane) begin
        int p = pos_a[pair_idx_a[k]] + pair_shift[k];
        if (p >= rpl) p = pos_a[pair_idx_a[k]] - pair_shift[k];
        if (slot[p] < 0) begin
          slot[p] = pair_idx_b[k];
          fixed[pair_idx_b[k]] = 1;
        end
      end
    end
    for (int idx = 0; idx < rpl; idx++) if (!fixed.exists(idx)) rest.push_back(idx);
    shuffle(rest);
    for (int p = 0; p < rpl; p++) if (slot[p] < 0) slot[p] = rest.pop_front();
    order = slot;
  endfunction

  function automatic void gen_round(int c);
    int tag = c & 31;
    int md = mods.exists(c) ? mods[c] : 0;
    int pos_a[int];
    int order_a[$];
    int l_first = first_lane(run_lanes, 0);
    int l_second = first_lane(run_lanes, 1);
    if (collide_mode) begin
      lane_order(pair_lane_a[0], order_a, pos_a);
      foreach (order_a[p]) pos_a[order_a[p]] = p;
    end
    for (int l = 0; l < 8; l++) begin
      beat_t list[$];
      int order[$];
      beat_t b;
      if (!traffic_lanes[l] || (md & M_MISSING) != 0) begin
        repeat (rpl) list.push_back(idle_beat(l));
      end else begin
        if (collide_mode && l == pair_lane_a[0]) order = order_a;
        else lane_order(l, order, pos_a);
        foreach (order[p]) begin
          int idx = order[p];
          b.frame = 1;
          b.data = make_record(idx / f, idx % f, tag, random_state());
          b.round = c;
          b.guar = 1;
          list.push_back(b);
        end
        if ((md & M_PARITY) != 0) begin
          int p = rng.range(4, rpl - 4);
          list[p].data[14] = ~list[p].data[14];
          list[p].guar = 0;
        end
        if ((md & M_STATE3) != 0) begin
          int p = rng.range(0, rpl - 1);
          list[p].data[3:2] = 2'b11;
          list[p].data[1] = ^list[p].data[15:2];
        end
        if ((md & M_DUP) != 0) begin
          for (int k = 0; k < 2; k++) begin
            int p = rng.range(0, rpl / 2);
            b = list[p];
            b.guar = 0;
            b.data[0] = ~b.data[0];
            list.insert(p + rng.range(5, 20), b);
          end
        end
        if ((md & M_DUPSHORT) != 0 && l == l_second) begin
          // one tone of a feedline lost to parity and another tone sent twice
          int p = rng.range(0, rpl / 2);
          int fl = list[p].data[15:13];
          list[p].data[6] = ~list[p].data[6];
          list[p].guar = 0;
          for (int q = p + 1; q < rpl; q++) begin
            if (list[q].data[15:13] == fl) begin
              b = list[q];
              b.guar = 0;
              list.insert(q + 3, b);
              break;
            end
          end
        end
        if ((md & M_FAR1) != 0) begin
          int p = rng.range(8, rpl - 8);
          list[p].data = retag(list[p].data, tag + 10);
          list[p].guar = 0;
        end
        if ((md & M_FAR3) != 0) begin
          int p = rng.range(8, rpl - 8);
          for (int k = 0; k < 3; k++) begin
            list[p + k].data = retag(list[p + k].data, tag + 10);
            list[p + k].guar = 0;
          end
        end
        if ((md & M_FAR4) != 0 && l == l_first) begin
          // late in the round so that T+1 already holds records when T leaves
          int p = rpl - 12;
          for (int k = 0; k < 4; k++) begin
            list[p + k].data = retag(list[p + k].data, tag + 10);
            list[p + k].guar = 0;
          end
        end
        if (short_line.exists(c) && short_line[c] / 8 == l) begin
          // one record of one feedline left out
          foreach (list[p]) begin
            if (list[p].data[15:13] == short_line[c] % 8) begin
              list[p] = idle_beat(l);
              break;
            end
          end
        end
        if (far_at.exists(c) && l == l_first) begin
          // four extra records late in the round carry a far tag, so T+1 already holds records when T leaves
          int p = rpl - 12;
          for (int k = 0; k < 4; k++) begin
            b = list[p + k];
            b.data = retag(b.data, tag + far_at[c]);
            b.round = -1;
            b.guar = 0;
            list.insert(p + 4 + k, b);
          end
        end
        if ((md & M_STRAY) != 0) begin
          b.frame = 1;
          b.data = make_record(1, 1, tag - 12, 0);
          b.round = -1;
          b.guar = 0;
          list.insert(rng.range(0, rpl - 1), b);
          // a tone past N/64, where N leaves room for one
          if (f < 16) begin
            b.data = make_record(2, f, tag, 1);
            list.insert(rng.range(0, rpl - 1), b);
          end
        end
        if ((md & M_DUPALL) != 0) begin
          // every tone of one feedline sent twice, the copy a few beats after the first
          int fl = (c + l) % 8;
          beat_t copies[$];
          int at[$];
          foreach (list[p]) begin
            if (list[p].data[15:13] == fl) begin
              b = list[p];
              b.guar = 0;
              b.data[0] = ~b.data[0];
              copies.push_back(b);
              at.push_back(p + 1 + rng.below(4));
            end
          end
          for (int k = copies.size() - 1; k >= 0; k--) list.insert(at[k] < list.size() ? at[k] : list.size(), copies[k]);
        end
        if ((md & M_STOPHALF) != 0 || ((md & M_HALFLANE) != 0 && l == l_first)) begin
          for (int p = rpl / 2; p < list.size(); p++) list[p] = idle_beat(l);
        end
      end
      foreach (list[p]) lane_q[l].push_back(list[p]);
    end
  endfunction

  initial begin
    wait (cfg_done);
    forever begin
      @(posedge core_clk);
      if (traffic_on && next_round != traffic_end) begin
        int minq;
        minq = 1 << 30;
        for (int l = 0; l < 8; l++) if (!rx_stop[l] && lane_q[l].size() < minq) minq = lane_q[l].size();
        if (minq < rpl + 16) begin
          gen_round(next_round);
          next_round = (next_round + 1) & 24'hFFFFFF;
        end
      end
    end
  end

  task automatic start_traffic(int first, int offsets[8], input bit align = 0);
    // just after a lane 0 beat, so lane 7 in the access run starts first within the beat
    if (align) begin
      @(posedge rx_fclk[0]);
      wait_ps(rx_half_ps / 2 + 20);
    end
    for (int l = 0; l < 8; l++) begin
      lane_q[l].delete();
      repeat (offsets[l]) lane_q[l].push_back(idle_beat(l));
    end
    next_round = first & 24'hFFFFFF;
    traffic_end = -1;
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    bit busy = 1;
    traffic_on = 0;
    while (busy) begin
      @(posedge core_clk);
      busy = 0;
      for (int l = 0; l < 8; l++) if (lane_q[l].size() > 0 && !rx_stop[l]) busy = 1;
    end
  endtask

  task automatic run_rounds(int count);
    traffic_end = (next_round + count) & 24'hFFFFFF;
    wait (next_round == traffic_end);
  endtask

  task automatic wait_rounds_out(int count, int limit = 8000);
    int target = rounds_out + count;
    int k = 0;
    while (rounds_out < target) begin
      @(posedge core_clk);
      if (++k > limit) begin
        fail($sformatf("%0d more rounds not sent", count));
        return;
      end
    end
  endtask

  // map

  function automatic void make_map();
    int perm[$];
    int k;
    for (int s = 0; s < n; s++) perm.push_back(s);
    shuffle(perm);
    k = 0;
    for (int l = 0; l < 8; l++) begin
      for (int w = 0; w < 64; w++) map_img[l][w] = 28'(lane_rng[l].next());
      for (int fl = 0; fl < 8; fl++) begin
        for (int t = 0; t < f; t++) begin
          bit [13:0] e;
          e[9:0] = perm[k++];
          e[10] = rng.below(2);
          e[11] = 1;
          e[13:12] = rng.below(4);
          set_entry(l, fl, t, e);
        end
      end
    end
  endfunction

  function automatic void set_entry(int l, int fl, int t, bit [13:0] e);
    int w = fl * 8 + t / 2;
    if (t % 2 == 0) map_img[l][w][13:0] = e;
    else map_img[l][w][27:14] = e;
  endfunction

  function automatic bit [13:0] get_entry(int l, int fl, int t);
    int w = fl * 8 + t / 2;
    return (t % 2 == 0) ? map_img[l][w][13:0] : map_img[l][w][27:14];
  endfunction

  task automatic program_maps(bit [7:0] lanes);
    for (int l = 0; l < 8; l++) begin
      if (!lanes[l]) continue;
      for (int w = 0; w < 64; w++) begin
        if (w % 8 >= f / 2) continue;
        reg_write(12'h200 + l * 64 + w, {4'h0, map_img[l][w]});
      end
    end
  endtask

  // register port requester: inputs change at the falling edge, half a
  // period before the port samples them

  task automatic reg_access(int addr, bit we, bit [31:0] wdata, output bit [31:0] rdata, input int cut_reg_at = -1,
                            input int cut_core_at = -1);
    reg_acc_c a = new();
    int waited;
    bit abandoned;
    rdata = 0;
    @(negedge reg_clk);
    a.addr = addr;
    a.we = we;
    a.wdata = wdata;
    a.t_req = now_cyc();
    acc_t_req = a.t_req;
    acc_active = 1;
    reg_addr = addr[11:0];
    reg_we = we;
    reg_wdata = wdata;
    reg_req = 1;
    waited = 0;
    abandoned = 0;
    if (!core_rst_n) a.cut_core = 1;
    if (cut_reg_at >= 0) fork
      begin
        repeat (cut_reg_at) @(posedge reg_clk);
        #(0.3);
        reg_reset_pulse(60.0);
      end
    join_none
    if (cut_core_at >= 0) fork
      begin
        repeat (cut_core_at) @(posedge reg_clk);
        #(0.3);
        core_reset_pulse(100.0);
      end
    join_none
    while (1) begin
      @(posedge reg_clk);
      waited++;
      if (!core_rst_n) a.cut_core = 1;
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        abandoned = 1;
        break;
      end
      if (reg_ack === 1'b1) break;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for access to %03h", addr));
        abandoned = 1;
        break;
      end
    end
    if (abandoned) begin
      a.cut_reg = 1;
      reg_req = 0;
      wait (reg_rst_n);
    end else begin
      a.t_ack = last_ack_rise;
      a.acked = 1;
      a.rdata = reg_rdata;
      rdata = reg_rdata;
      acc_count++;
      if (verbose > 1) $display("%0.1f ns: access %03h write %b data %08h", $realtime, addr, we, we ? wdata : reg_rdata);
      if (!a.cut_core && reg_ps >= 20000) begin
        real took = (a.t_ack - a.t_req) * period_ns / (reg_ps / 1000.0) + 0.5;
        if (took > acc_time_max) acc_time_max = took;
        if (took > ((addr >= 12'h800) ? 10.0 : 8.0))
          fail($sformatf("access to %03h took %0.1f reg_clk cycles from reg_req to reg_ack", addr, took));
      end
      reg_req = 0;
      waited = 0;
      while (reg_ack === 1'b1) begin
        @(negedge reg_clk);
        waited++;
        if (!core_rst_n) a.cut_core = 1;
        if (!reg_rst_n) begin
          a.cut_reg = a.we;
          wait (reg_rst_n);
          break;
        end
        if (waited > 400) begin
          fail("reg_ack stays high after reg_req fell");
          break;
        end
      end
    end
    if (a.t_ack < a.t_req) a.t_ack = now_cyc();
    acc_active = 0;
    if (model_on) m.add_reg(a);
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(addr, 1, data, unused);
  endtask

  task automatic reg_read(int addr, output bit [31:0] data);
    reg_access(addr, 0, 0, data);
  endtask

  task automatic reg_check(int addr, bit [31:0] expected);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("read %03h gave %08h, expected %08h", addr, data, expected));
  endtask

  always @(posedge reg_ack) last_ack_rise = now_cyc();

  // reg_ack and reg_rdata during the resets
  initial begin
    int low_edges;
    wait (cfg_done);
    low_edges = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        low_edges++;
        if (low_edges > 2 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
          fail($sformatf("reg_ack %b reg_rdata %08h %0d reg_clk cycles into reg_rst_n", reg_ack, reg_rdata, low_edges));
      end else low_edges = 0;
    end
  end

  always @(posedge reg_ack) begin
    if (cfg_done && core_in_reset && (now_cyc() - core_assert_t) * period_ns > 3.0 * reg_ps / 1000.0 + 1.0)
      fail("reg_ack rose during core_rst_n");
  end

  // resets

  task automatic core_reset_pulse(real len_ns);
    core_rst_n = 0;
    core_assert_t = now_cyc();
    core_in_reset = 1;
    if (model_on) m.add_core_reset(core_assert_t);
    #(len_ns);
    core_rst_n = 1;
    if (model_on) m.core_reset_release(now_cyc());
    core_in_reset = 0;
  endtask

  // a lane reset or a stopped clock can delay the timer of the round after
  // the cut one, which then leaves late, and the loss can repeat for several
  // rounds. The skew bound protects rounds again two rounds after the first
  // complete round at the tx pins.
  bit hold_protect = 0;
  int resume_round = -1;

  function automatic void unprotect_near();
    hold_protect = 1;
    resume_round = -1;
  endfunction

  function automatic bit protected_round(int c);
    if (unprot.exists(c)) return 0;
    if (!hold_protect) return 1;
    if (resume_round < 0) return 0;
    return ((c - resume_round) & 24'hFFFFFF) < 24'h800000;
  endfunction

  function automatic bit rx_stop_any();
    for (int l = 0; l < 8; l++) if (rx_stop[l]) return 1;
    return 0;
  endfunction

  task automatic rx_reset_pulse(real len_ns);
    unprotect_near();
    rx_rst_n = 0;
    rx_assert_t = now_cyc();
    rx_in_reset = 1;
    if (model_on) m.add_fifo_window(8'hFF, rx_assert_t, INF, 0);
    #(len_ns);
    rx_rst_n = 1;
    if (model_on) m.set_fifo_release(8'hFF, now_cyc());
    rx_in_reset = 0;
  endtask

  task automatic reg_reset_pulse(real len_ns);
    reg_rst_n = 0;
    #(len_ns);
    reg_rst_n = 1;
  endtask

  // xoff

  task automatic xoff_high(real cyc);
    wait_ps(rng.range(1, 880));
    xoff = 1;
    xoff_rise_t = now_cyc();
    if (model_on) m.xoff_rise(xoff_rise_t);
    #(cyc * period_ns);
    xoff = 0;
    xoff_fall_t = now_cyc();
    if (model_on) m.xoff_fall(xoff_fall_t);
  endtask

  // tx lanes, as the decoder sees them at each tx_fclk edge

  initial begin
    wait (cfg_done);
    forever begin
      @(posedge core_clk);
      if (xoff === 1'b1) xoff_count++;
      else xoff_count = 0;
      beat_forbidden = (xoff_count >= 4);
      // a pause is explained only by xoff high within the last three cycles
      beat_pause_ok = (xoff === 1'b1) || (xoff_fall_t > now_cyc() - 3.0);
      if (!core_rst_n) core_low_edges++;
      else core_low_edges = 0;
      if (core_low_edges == 3) begin
        tx_check_on = 1;
        fclk_started = 0;
        since_release = 0;
        if (cur_obs != null) begin
          m.obs_truncate(cur_obs);
          cur_obs = null;
        end
        header_t.delete();
        done_t.delete();
        header_launch.delete();
        sent_rounds.delete();
      end
      @(negedge core_clk);
      beat_forbidden_q = beat_forbidden;
      beat_pause_ok_q = beat_pause_ok;
      #(0.05);
      if (tx_check_on) tx_sample();
    end
  end

  function automatic void tx_sample();
    bit [31:0] flit;
    real t_launch;
    bit in_reset;
    flit = {tx1_data, tx0_data};
    t_launch = now_cyc() - 0.05 / period_ns - core_hi_ps / 1000.0 / period_ns;
    in_reset = (core_low_edges >= 3);
    if (tx0_fclk !== tx1_fclk) fail($sformatf("tx0_fclk %b tx1_fclk %b", tx0_fclk, tx1_fclk));
    if (!core_rst_n && !in_reset) begin
      last_fclk = tx0_fclk;
      return;
    end
    if (in_reset) begin
      if (tx0_fclk !== 1'b0 || tx0_frame !== 1'b0 || tx1_frame !== 1'b0 || flit !== 32'h0)
        fail("tx lanes not quiet during core_rst_n");
      last_fclk = tx0_fclk;
      return;
    end
    since_release++;
    if (!fclk_started) begin
      if (tx0_fclk !== last_fclk) fclk_started = 1;
      else if (since_release > 6) begin
        fail("tx_fclk does not start after core_rst_n release");
        fclk_started = 1;
      end
    end else if (tx0_fclk === last_fclk) fail("tx_fclk missed a falling core_clk edge");
    last_fclk = tx0_fclk;
    if (tx0_frame !== tx1_frame) fail($sformatf("tx frames differ: %b %b", tx0_frame, tx1_frame));
    if (tx0_frame !== 1'b1) begin
      if (flit !== 32'h0 || tx0_frame !== 1'b0) fail($sformatf("beat without a flit carries %08h", flit));
      if (cur_obs != null && !beat_pause_ok_q)
        fail($sformatf("round %0d paused after %0d flits without xoff", cur_obs.count, obs_flits));
      return;
    end
    if (beat_forbidden_q) fail("flit sent from the fourth core_clk cycle after xoff rose");
    last_frame_t = t_launch;
    if (cur_obs == null) begin
      if (flit[31:24] != 8'hA5) begin
        fail($sformatf("flit %08h where a header was due", flit));
        return;
      end
      cur_obs = new();
      cur_obs.count = flit[23:0];
      cur_obs.flit.push_back(flit);
      cur_obs.t.push_back(t_launch);
      obs_flits = 1;
      header_t[cur_obs.count] = $realtime;
      header_launch[cur_obs.count] = t_launch;
      if (model_on) m.obs_header(cur_obs);
      return;
    end
    cur_obs.flit.push_back(flit);
    cur_obs.t.push_back(t_launch);
    obs_flits++;
    if (obs_flits == 3 + npay) begin
      int out = $rtoi(t_launch - cur_obs.t[0] + 1.5);
      rounds_out++;
      if (out > round_out_max) round_out_max = out;
      if (model_on) begin
        m.obs_leave(cur_obs);
        m.obs_complete(cur_obs);
      end
      done_t[cur_obs.count] = $realtime;
      sent_rounds[cur_obs.count] = cur_obs;
      last_done_count = cur_obs.count;
      if (hold_protect && resume_round < 0 && core_rst_n && rx_rst_n && !rx_stop_any()) begin
        bit [63:0] mask = {cur_obs.flit[2], cur_obs.flit[1]};
        bit complete = 1;
        for (int l = 0; l < 8; l++) if (run_lanes[l] && mask[8 * l +: 8] != 0) complete = 0;
        if (complete) resume_round = (cur_obs.count + 2) & 24'hFFFFFF;
      end
      if (verbose > 0) $display("%0.1f ns: round %0d out, mask %016h", $realtime, cur_obs.count, {cur_obs.flit[2], cur_obs.flit[1]});
      cur_obs = null;
    end
  endfunction

  task automatic wait_header(int count, int limit = 4000);
    int k = 0;
    while (!header_t.exists(count & 24'hFFFFFF)) begin
      @(posedge core_clk);
      if (++k > limit) begin
        fail($sformatf("round %0d not sent", count));
        return;
      end
    end
  endtask

  task automatic wait_done(int count, int limit = 4000);
    int k = 0;
    while (!done_t.exists(count & 24'hFFFFFF)) begin
      @(posedge core_clk);
      if (++k > limit) begin
        fail($sformatf("round %0d not completed", count));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int idle);
    int k = 0;
    while (k < idle) begin
      @(posedge core_clk);
      if (cur_obs != null || (now_cyc() - last_frame_t) < 2.0) k = 0;
      else k++;
    end
  endtask

  // model horizon: the model only passes a time once every observation
  // that can bear on it is in

  initial begin
    real h;
    wait (cfg_done);
    forever begin
      repeat (4) @(posedge core_clk);
      if (!model_on) continue;
      h = now_cyc() - 20.0;
      if (acc_active && acc_t_req - 1.0 < h) h = acc_t_req - 1.0;
      if (core_in_reset && core_assert_t - 1.0 < h) h = core_assert_t - 1.0;
      if (rx_in_reset && rx_assert_t - 1.0 < h) h = rx_assert_t - 1.0;
      if ((xoff === 1'b1 || now_cyc() < xoff_fall_t + 40.0) && xoff_rise_t - 8.0 < h) h = xoff_rise_t - 8.0;
      for (int l = 0; l < 8; l++) if (rx_stop[l] && stop_t[l] - 1.0 < h) h = stop_t[l] - 1.0;
      m.advance(h);
    end
  end

  task automatic stop_lane_clock(int lane);
    unprotect_near();
    rx_stop[lane] = 1;
    wait (rx_stopped[lane]);
    stop_t[lane] = rx_fall_t[lane];
    m.add_fifo_window(1 << lane, stop_t[lane], INF, 1);
  endtask

  task automatic start_lane_clock(int lane, int ref_lane);
    int drop = beats_done[ref_lane] - beats_done[lane];
    // keep the lane's place in the round schedule
    repeat (drop) if (lane_q[lane].size() > 0) void'(lane_q[lane].pop_front());
    beats_done[lane] += drop;
    m.set_fifo_release(1 << lane, now_cyc());
    unprotect_near();
    rx_stop[lane] = 0;
  endtask

  // bring-up common to every run

  task automatic initial_resets(bit minimum);
    real t_core;
    real t_rx;
    real t_reg;
    core_rst_n = 0;
    rx_rst_n = 0;
    reg_rst_n = 0;
    core_in_reset = 1;
    rx_in_reset = 1;
    core_assert_t = 0.0;
    rx_assert_t = 0.0;
    m.add_core_reset(0.0);
    m.add_fifo_window(8'hFF, 0.0, INF, 0);
    t_core = minimum ? 100.0 : 100.0 + rng.range(0, 60);
    t_rx = minimum ? 20.0 : 20.0 + rng.range(0, 90);
    t_reg = minimum ? 60.0 : 60.0 + rng.range(0, 60);
    fork
      begin
        #(t_core);
        core_rst_n = 1;
        m.core_reset_release(now_cyc());
        core_in_reset = 0;
      end
      begin
        #(t_rx);
        rx_rst_n = 1;
        m.set_fifo_release(8'hFF, now_cyc());
        rx_in_reset = 0;
      end
      begin
        #(t_reg);
        reg_rst_n = 1;
      end
    join
    cycles(8);
  endtask

  task automatic read_id();
    bit [31:0] id;
    reg_read(12'h000, id);
    if (id[31:16] != 16'hC05A || id[15:0] < 768 || id[15:0] > 1024 || id[5:0] != 0) begin
      fail($sformatf("ID reads %08h", id));
      id = 32'hC05A_0400;
    end
    n = id[15:0];
    f = n / 64;
    rpl = n / 8;
    npay = n / 16;
    m.configure(n);
  endtask

  // four far records after a reset or ROUND write skip the empty round T, and T jumps two ahead
  task automatic primer(int t_count);
    int lane = first_lane(run_lanes, 0);
    int target = (t_count + 2) & 24'hFFFFFF;
    bit [31:0] d;
    beat_t b;
    for (int k = 0; k < 4; k++) begin
      b.frame = 1;
      b.data = make_record(0, k % f, t_count + 2, 0);
      b.round = -1;
      b.guar = 0;
      lane_q[lane].push_back(b);
    end
    cycles(20);
    reg_read(12'h002, d);
    for (int k = 0; k < 20 && d[23:0] != target; k++) begin
      cycles(20);
      reg_read(12'h002, d);
    end
    if (d[23:0] != target) fail($sformatf("round count %0d after the far records, expected %0d", d[23:0], target));
    cycles(12);
  endtask

  task automatic bring_up(int first_count, bit write_round, bit prog);
    if (prog) program_maps(run_lanes);
    if (write_round) reg_write(12'h002, first_count);
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
    primer(first_count);
  endtask

  function automatic void random_offsets(ref int offsets[8], input int spread);
    for (int l = 0; l < 8; l++) offsets[l] = rng.range(0, spread);
  endfunction

  // background register traffic: reads of every kind and writes that
  // change nothing the traffic depends on
  task automatic reg_traffic();
    bit [31:0] d;
    while (reg_traffic_on) begin
      int pick = rng.below(12);
      case (pick)
        0: reg_read(12'h000, d);
        1: reg_read(12'h001, d);
        2: reg_read(12'h002, d);
        3: reg_read(12'h003, d);
        4: reg_read(12'h004, d);
        5: reg_read(12'h010 + rng.below(5), d);
        6, 7: reg_read(12'h800 + {5'(last_done_count - rng.below(3)), 6'(rng.below(npay))}, d);
        8: reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});
        9: reg_read(12'h005 + rng.below(8), d);
        10: reg_write(12'h001, {22'h0, 2'b11, run_lanes});
        default: reg_read(12'h200 + rng.below(512), d);
      endcase
    end
  endtask

  // runs

  task automatic run_workload();
    int offsets[8];
    bit [31:0] d;
    int spread = n / 16 - 7 - 3;
    drift_on = 1;
    idle_noise = 1;
    run_lanes = 8'hFF;
    traffic_lanes = 8'hFF;
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, spread);
    offsets[rng.below(8)] = 0;
    offsets[rng.below(8)] = spread;
    start_traffic(2, offsets);
    reg_traffic_on = 1;
    fork reg_traffic(); join_none
    run_rounds(16);
    reg_traffic_on = 0;
    stop_traffic();
    wait_quiet(60);
    for (int k = 0; k < 5; k++) reg_read(12'h010 + k, d);
    reg_read(12'h004, d);
  endtask

  task automatic run_xoff();
    int offsets[8];
    int c;
    run_lanes = 8'b1010_0101;
    traffic_lanes = 8'hFF;
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, 3);
    start_traffic(2, offsets);

    // short pauses while rounds are sent
    for (c = 2; c < 5; c++) begin
      wait_header(c);
      repeat (3) begin
        cycles(rng.range(2, 14));
        xoff_high(rng.range(1, 10));
      end
    end

    // one pause of N/16 - 7 - S cycles: nothing may be lost
    wait_header(5);
    cycles(8);
    xoff_high(n / 16 - 7 - 4 - 1);

    // a pause far beyond the bound; rounds that arrive meanwhile may go
    wait_header(7);
    cycles(10);
    for (int k = 9; k < 16; k++) unprot[k] = 1;
    xoff_high(4 * rpl);
    wait_rounds_out(3);
    run_rounds(6);
    stop_traffic();
    wait_quiet(300);
  endtask

  task automatic run_resets();
    int offsets[8];
    bit [31:0] d;
    run_lanes = 8'b0101_1010;
    traffic_lanes = 8'hFF;
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, 4);
    start_traffic(2, offsets);

    // lane reset alone, mid-round, then an access in the next reg_clk cycle
    wait_header(3);
    cycles(rng.range(10, 60));
    rx_reset_pulse(20.0 + rng.range(0, 20));
    reg_read(12'h010, d);
    wait_done(6);

    // register port reset alone, cutting a TIMERS write
    fork
      begin
        reg_write(12'h003, {16'h0, 8'(m.default_skew() + 1), 8'(m.default_timeout() + 1)});
      end
      begin
        #(2.5 * reg_ps / 1000.0);
        reg_reset_pulse(60.0 + rng.range(0, 30));
      end
    join
    reg_read(12'h003, d);
    wait_done(8);

    // core reset alone, mid-round; the lanes keep sending
    cycles(rng.range(20, 80));
    core_reset_pulse(100.0 + rng.range(0, 40));
    reg_read(12'h001, d);
    traffic_on = 0;
    for (int l = 0; l < 8; l++) lane_q[l].delete();
    reg_write(12'h002, 100);
    reg_read(12'h002, d);
    bring_up(100, 0, 0);
    start_traffic(102, offsets);
    run_rounds(4);
    stop_traffic();
    wait_quiet(300);
  endtask

  task automatic run_minreset();
    int offsets[8];
    bit [31:0] d;
    int c;
    run_lanes = 8'b0010_0001;
    traffic_lanes = 8'b0010_0001;
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, 2);
    start_traffic(2, offsets);
    wait_done(3);

    // each alone at its minimum, mid-traffic
    cycles(rng.range(10, 60));
    rx_reset_pulse(20.0);
    reg_read(12'h011, d);
    wait_done(6);
    fork
      reg_read(12'h003, d);
      begin
        #(1.5 * reg_ps / 1000.0);
        reg_reset_pulse(60.0);
      end
    join
    reg_read(12'h003, d);

    // lane reset in each core cycle of a FIFO word crossing
    for (int k = 0; k < 6; k++) begin
      c = next_round;
      wait_header(c - 1);
      @(posedge rx_fclk[0]);
      #(k * period_ns + 0.1);
      rx_reset_pulse(20.0);
      reg_read(12'h012, d);
    end
    wait_done(next_round - 1);

    // register port reset in each reg_clk cycle of an access
    for (int k = 1; k <= 8; k++) begin
      reg_access(12'h003, 0, 0, d, k, -1);
      wait (reg_rst_n);
      reg_read(12'h003, d);
    end
    stop_traffic();
    wait_quiet(300);

    // core reset at its minimum, alone, in each reg_clk cycle of a map write
    for (int k = 1; k <= 8; k++) begin
      bit [31:0] v = {4'h0, 28'(rng.next())};
      reg_access(12'h200 + 7 * 64 + k, 1, v, d, -1, k);
      wait (core_rst_n);
      cycles(4);
      reg_check(12'h200 + 7 * 64 + k, v);
      reg_check(12'h001, 32'h300);
    end

    // all three together at their minimum lengths
    fork
      core_reset_pulse(100.0);
      rx_reset_pulse(20.0);
      reg_reset_pulse(60.0);
    join
    cycles(8);
    reg_read(12'h001, d);
    bring_up(40, 1, 0);
    start_traffic(42, offsets);
    run_rounds(3);
    stop_traffic();
    wait_quiet(300);
  endtask

  task automatic run_stopclk();
    int offsets[8];
    bit [31:0] d;
    run_lanes = 8'hFF;
    traffic_lanes = 8'hFF;
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, 3);
    start_traffic(2, offsets);
    wait_header(3);
    cycles(rng.range(10, 50));
    stop_lane_clock(3);
    cycles(rng.range(30, 60));
    rx_reset_pulse(20.0 + rng.range(0, 10));
    reg_read(12'h013, d);
    wait_rounds_out(3);
    start_lane_clock(3, 0);
    run_rounds(4);
    stop_traffic();
    wait_quiet(100);
    for (int k = 0; k < 5; k++) begin
      reg_read(12'h010 + k, d);
      reg_write(12'h010 + k, 0);
    end

    // every clock stopped a few beats after the last record, twice, one rx_fclk period
    // apart, so that in one of the stops each FIFO holds an odd word count. The read side
    // then drains its FIFO and must read none of the older words again.
    start_traffic(next_round, offsets);
    run_rounds(2);
    stop_traffic();
    cycles(4);
    stop_clocks(8'hFF);
    cycles(20);
    start_clocks(8'hFF);
    #(period_ns);
    for (int l = 0; l < 8; l++) rx_stop[l] = 1;
    stop_clocks(8'hFF);
    cycles(20);
    start_clocks(8'hFF);
    wait_quiet(100);
    for (int k = 0; k < 5; k++) reg_check(12'h010 + k, 0);

    // every clock stopped through a lane reset, after which each FIFO must restart empty
    start_traffic(next_round, offsets);
    run_rounds(2);
    stop_traffic();
    cycles(4);
    stop_clocks(8'hFF);
    rx_reset_pulse(20.0);
    cycles(30);
    start_clocks(8'hFF);
    cycles(40);
    start_traffic(next_round, offsets);
    run_rounds(2);
    stop_traffic();
    wait_quiet(300);
    for (int k = 0; k < 5; k++) reg_check(12'h010 + k, 0);

    // lane 7 stopped and then reset, so its read side stays held and it is left out of the
    // lane-order test. Every round then closes by lane order, and xoff high during a departure
    // within the bound for such a close (skew plus xoff up to 38 cycles) costs only lane 7's feedlines.
    start_traffic(next_round, offsets);
    wait_rounds_out(2);
    stop_lane_clock(7);
    cycles(rng.range(10, 60));
    rx_reset_pulse(20.0 + rng.range(0, 10));
    wait_rounds_out(4);
    begin
      int c = last_done_count + 1;
      int first = c;
      for (int x = 5; x <= 32; x += 9) begin
        wait_header(c);
        cycles(2);
        xoff_high(x);
        c += 3;
      end
      wait_done(c, 3000);
      for (int k = first; k <= c; k++) begin
        obs_round_c o = sent_round(k);
        bit [63:0] mask = (o == null) ? '1 : mask_of(o);
        if (o == null || mask != {8'hFF, 56'h0})
          fail($sformatf("stopped lane 7: round %0d %s (mask %016h), only lane 7 may be flagged", k,
                         (o == null) ? "lost" : "sent", mask));
      end
      $display("stopped lane 7: rounds %0d to %0d checked, with xoff 5 to 32 cycles in departures", first, c);
    end
    run_rounds(1);
    stop_traffic();
    start_lane_clock(7, 0);
    wait_quiet(300);
  endtask

  // all lanes of a mask stop and restart together, keeping their queued beats
  task automatic stop_clocks(bit [7:0] lanes);
    unprotect_near();
    for (int l = 0; l < 8; l++) if (lanes[l]) rx_stop[l] = 1;
    for (int l = 0; l < 8; l++) if (lanes[l]) begin
      wait (rx_stopped[l]);
      stop_t[l] = rx_fall_t[l];
      m.add_fifo_window(1 << l, stop_t[l], INF, 1);
    end
  endtask

  task automatic start_clocks(bit [7:0] lanes);
    for (int l = 0; l < 8; l++) if (lanes[l]) m.set_fifo_release(1 << l, now_cyc());
    unprotect_near();
    for (int l = 0; l < 8; l++) if (lanes[l]) rx_stop[l] = 0;
  endtask

  task automatic run_errors();
    int offsets[8];
    bit [31:0] d;
    bit [31:0] again;
    run_lanes = 8'hFF;
    traffic_lanes = 8'hFF;
    make_map();

    // a few disabled entries, and an index past N where N allows
    for (int k = 0; k < 10; k++) begin
      int fl = rng.below(8);
      int t = rng.below(f);
      bit [13:0] e = get_entry(k % 8, fl, t);
      e[11] = 0;
      set_entry(k % 8, fl, t, e);
    end
    if (n < 1024) begin
      bit [13:0] e = get_entry(1, 2, 3);
      e[9:0] = 1023;
      set_entry(1, 2, 3, e);
    end
    bring_up(0, 0, 1);
    random_offsets(offsets, 3);
    mods[3] = M_PARITY;
    mods[4] = M_STATE3 | M_FAR1;
    mods[5] = M_DUP;
    mods[6] = M_DUPSHORT;
    mods[7] = M_STRAY | M_STATE3;
    mods[9] = M_PARITY | M_DUP;
    mods[15] = M_DUPALL;
    mods[16] = M_DUPALL;
    start_traffic(2, offsets);

    // a record of a round that is being sent, on every lane
    wait_header(8);
    cycles(6);
    for (int l = 0; l < 8; l++) begin
      beat_t b;
      b.frame = 1;
      b.data = make_record(l, (l + 3) % f, 8, 1);
      b.round = -1;
      b.guar = 0;
      lane_q[l].push_front(b);
    end

    // a shorter SKEW_TIMEOUT for the short rounds that follow
    wait_done(7);
    reg_write(12'h003, {16'h0, 8'(m.default_skew() - 12), 8'(m.default_timeout())});

    // type enables off for X, then back on
    wait_done(10);
    reg_write(12'h001, {22'h0, 2'b01, run_lanes});
    wait_done(12);
    reg_write(12'h001, {22'h0, 2'b10, run_lanes});
    wait_done(14);
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
    run_rounds(4);
    stop_traffic();
    wait_quiet(300);

    // a read leaves a counter as it is
    for (int k = 0; k < 5; k++) begin
      reg_read(12'h010 + k, d);
      reg_read(12'h010 + k, again);
      if (again != d) fail($sformatf("counter %03h read %0d, then %0d with no drop between", 12'h010 + k, d, again));
    end
    reg_write(12'h010, 0);
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_check(12'h010, 0);
    reg_check(12'h014, 0);

    // stray records on every lane until STRAY_DROPS stops at 0xFFFF, with tones past N/64 or,
    // where N leaves no such tone, tags behind T
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 8300; k++) begin
        beat_t b;
        b.frame = 1;
        if (f < 16) b.data = make_record(k % 8, f + k % (16 - f), next_round - 3, k % 2);
        else b.data = make_record(k % 8, k % f, next_round - 3 - k % 12, k % 2);
        b.round = -1;
        b.guar = 0;
        lane_q[l].push_back(b);
      end
    end
    stop_traffic();
    cycles(30);
    reg_check(12'h011, 32'h0000_FFFF);
    reg_write(12'h011, 0);
    reg_check(12'h011, 0);

    // a feedline completed around the timer close
    timer_drain(3);
  endtask

  task automatic run_missing();
    int offsets[8];
    int skipped_rounds[3] = '{4, 7, 8};
    int kept_rounds[3] = '{5, 6, 9};
    bit [31:0] d;
    run_lanes = 8'b0011_1100;
    traffic_lanes = 8'hFF;
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, 3);
    // one round missing, later two in a row
    mods[4] = M_MISSING;
    mods[7] = M_MISSING;
    mods[8] = M_MISSING;
    unprot[9] = 1;
    unprot[10] = 1;
    start_traffic(2, offsets);

    // round 12 held under xoff while 13 fills its slot, 14 overruns and
    // 15 is believed; 13 must still leave as 13
    wait_header(12, 6000);
    cycles(20);
    for (int k = 14; k < 20; k++) unprot[k] = 1;
    fork
      xoff_high(2 * rpl + 40);
    join_none
    wait (xoff === 1'b1);
    wait (xoff === 1'b0);
    wait_done(13, 6000);
    run_rounds(5);

    // the missing rounds are skipped, so no header carries their counts
    foreach (skipped_rounds[i]) if (sent_round(skipped_rounds[i]) != null)
      fail($sformatf("missing round %0d was sent", skipped_rounds[i]));
    foreach (kept_rounds[i]) if (sent_round(kept_rounds[i]) == null)
      fail($sformatf("round %0d after a missing round was not sent", kept_rounds[i]));

    // lanes aligned, and a lane reset of about three round times. The rounds that receive no
    // record are skipped, and the rounds after the restart round are full.
    begin
      int aligned[8] = '{default: 0};
      int required[int];
      int allowed[int];
      int r;
      stop_traffic();
      wait_quiet(100);
      start_traffic(next_round, aligned, 1);
      wait_rounds_out(3);
      at_round_offset(40, r);
      rx_reset_pulse(250.0);
      for (int c = r; c <= r + 4; c++) allowed[c] = 1;
      wait_done(r + 7, 3000);
      void'(judge_rounds("missing: aligned lanes, rx_rst_n 250 ns", r - 1, r + 7, required, allowed));
    end

    // a round that stops half way, with nothing after it, closed by a shorter TIMEOUT
    reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout() - 40)});
    reg_read(12'h003, d);
    mods[next_round] = M_STOPHALF;
    unprot[next_round] = 1;
    run_rounds(1);
    stop_traffic();
    wait_quiet(700);

    // each feedline of each lane as the only short one of a round, once in each slot. The
    // round waits for SKEW_TIMEOUT, shortened here so that it leaves before the round two ahead
    program_maps(~run_lanes);
    run_lanes = 8'hFF;
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
    reg_write(12'h003, {16'h0, 8'd20, 8'(m.default_timeout())});
    for (int k = 0; k < 128; k++) short_line[(next_round + k) & 24'hFFFFFF] = k / 2;
    start_traffic(next_round, offsets);
    run_rounds(129);
    stop_traffic();
    wait_quiet(300);

    // the leave cycle of a jump and of an advance, on lanes 1 and 4 with lane 6 swept
    begin
      int lanes[3] = '{1, 4, 6};
      int leave_offset;
      run_lanes = 8'b0101_0010;
      reg_write(12'h001, {22'h0, 2'b11, run_lanes});
      jump_boundary(lanes, leave_offset);
      tone_map_clear(lanes, leave_offset);
    end
  endtask

  task automatic run_tagwrap();
    int offsets[8];
    bit [31:0] d;
    int c0 = 24'hFFFFF9;
    int t_count;
    run_lanes = 8'hFF;
    traffic_lanes = 8'hFF;
    make_map();
    mods[(c0 + 3) & 24'hFFFFFF] = M_FAR1;
    mods[(c0 + 5) & 24'hFFFFFF] = M_FAR3;
    mods[(c0 + 7) & 24'hFFFFFF] = M_FAR4;
    unprot[(c0 + 7) & 24'hFFFFFF] = 1;
    unprot[(c0 + 8) & 24'hFFFFFF] = 1;

    // the held tag comes nearer as T advances. A nearer tag leaves it held and a further one replaces it.
    far_at[(c0 + 9) & 24'hFFFFFF] = 6;
    far_at[(c0 + 10) & 24'hFFFFFF] = 9;
    program_maps(run_lanes);
    bring_up(c0, 1, 0);
    random_offsets(offsets, 3);
    start_traffic(c0 + 2, offsets);
    run_rounds(10);
    stop_traffic();
    wait_quiet(300);
    reg_read(12'h002, d);
    t_count = d[23:0];

    // a run of far records broken by a stray one is not believed, so the jump that
    // follows goes to the further of the next two tags and not to T+16
    far_records(2, t_count + 16, 2);
    begin
      beat_t b;
      b.frame = 1;
      b.data = make_record(5, 0, t_count - 3, 0);
      b.round = -1;
      b.guar = 0;
      lane_q[2].push_back(b);
    end
    far_records(2, t_count + 16, 2);
    cycles(20);
    far_trial(t_count, 3, 4, 4, 6, 8, 0);

    // two believed tags at neighbouring distances, one after the other in both orders,
    // the second from each lane in turn. A short TIMEOUT sends each round of four records sooner.
    reg_write(12'h003, {16'h0, 8'd12, 8'd40});
    for (int lane = 0; lane < 8; lane++) begin
      far_trial(t_count, 2, (lane + 1) % 8, 2, lane, 8, 0);
      for (int h = 2; h < 16; h++) begin
        far_trial(t_count, h, (lane + 1) % 8, h + 1, lane, 8, 0);
        far_trial(t_count, h + 1, (lane + 1) % 8, h, lane, 8, 0);
      end
    end
    reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});

    // the second tag with the first, while round T is sent, or while it waits under xoff
    far_trial(t_count, 16, 2, 16, 6, 8, 0);
    far_trial(t_count, 5, 1, 9, 6, 0, 0);
    far_trial(t_count, 12, 7, 7, 2, 0, 0);
    far_trial(t_count, 16, 3, 2, 4, 55, 0);
    far_trial(t_count, 2, 5, 16, 0, 55, 0);
    far_trial(t_count, 4, 6, 11, 1, 70, 1);
    far_trial(t_count, 14, 0, 6, 7, 70, 1);

    // a held tag survives an advance while still 2 to 16 ahead, and T jumps to it one round later
    reg_write(12'h003, {16'h0, 8'd12, 8'd40});
    for (int held = 2; held < 6; held++) held_trial(t_count, held, held % 8);
    reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});

    // long runs that report in every cycle while round T closes and is sent
    reg_write(12'h003, {16'h0, 8'd12, 8'(m.default_timeout())});
    far_trial(t_count, 5, 2, 7, 5, 10, 0, 30);
    far_trial(t_count, 9, 4, 3, 1, 0, 0, 30);
    far_trial(t_count, 3, 7, 12, 0, 25, 0, 20);
    far_trial(t_count, 6, 3, 6, 6, 30, 0, 24);
    reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});
    reg_read(12'h002, d);
  endtask

  // records of T+1 and a run of a tag held ahead of T, from two lanes at once. Whichever comes
  // first, the empty round T is skipped and T ends at the held tag or just past it.
  task automatic held_trial(ref int t_count, input int held, int lane);
    int start = t_count;
    for (int k = 0; k < 6; k++) begin
      beat_t b;
      b.frame = 1;
      b.data = make_record(k, (k + held) % f, t_count + 1, k % 2);
      b.round = -1;
      b.guar = 0;
      lane_q[(lane + 3) % 8].push_back(b);
    end
    far_records(lane, t_count + held, 4);
    settle_round(t_count, m.timeout + 60);
    if (((t_count - start) & 24'hFFFFFF) < held || ((t_count - start) & 24'hFFFFFF) > held + 2)
      fail($sformatf("held tag %0d ahead of round %0d left T at %0d", held, start, t_count));

    // an empty T with a run two ahead is skipped at once
    start = t_count;
    far_records(lane, t_count + 2, 4);
    settle_round(t_count, 40);
    if (t_count != ((start + 2) & 24'hFFFFFF)) fail($sformatf("run two ahead of empty round %0d left T at %0d", start, t_count));
    cycles(4);
  endtask

  // wait until nothing is sent for the given number of cycles, then take T from ROUND
  task automatic settle_round(ref int t_count, input int idle);
    bit [31:0] d;
    cycles(30);
    wait_quiet(idle);
    reg_read(12'h002, d);
    t_count = d[23:0];
  endtask

  task automatic far_records(int lane, int tag, int count);
    for (int k = 0; k < count; k++) begin
      beat_t b;
      b.frame = 1;
      b.data = make_record(k % 8, k % f, tag, k % 2);
      b.round = -1;
      b.guar = 0;
      lane_q[lane].push_back(b);
    end
  endtask

  // with both slots empty, the first believed far tag skips the empty round T and T jumps to it.
  // The second run then skips again when it is 2 or more ahead of the new T, lands in its T+1 or T
  // (a round sent by TIMEOUT) when it is 1 or 0 ahead, and is dropped as a stray when it is behind.
  // With no gap the two runs may be believed in either order.
  task automatic far_trial(ref int t_count, input int d1, int l1, int d2, int l2, int gap, bit hold, int count = 4);
    int start = t_count;
    int step;
    bit sent = (d2 - d1 == 0) || (d2 - d1 == 1) || count > 4;
    bit ok;
    if (hold) fork
      xoff_high(150);
    join_none
    far_records(l1, t_count + d1, count);
    cycles(gap);
    far_records(l2, t_count + d2, count);
    settle_round(t_count, sent ? m.timeout + 60 : 40);
    if (count > 4) return;
    step = (t_count - start) & 24'hFFFFFF;
    if (d2 >= d1 + 2) ok = step == d2;
    else if (d2 >= d1) ok = step == d1 + 1 || step == d1 + 2 || (d2 == d1 && step == d1);
    else ok = step == d1;
    if (gap < 8) ok = ok || step == d1 || step == d2;
    if (!ok) fail($sformatf("far runs %0d and %0d ahead of round %0d left T at %0d", d1, d2, start, t_count));
  endtask

  task automatic run_disable();
    int offsets[8];
    bit [31:0] d;
    int c;
    int lane;
    run_lanes = 8'b0011_0011;
    traffic_lanes = 8'hFF;
    lane = first_lane(run_lanes, 0);
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, 3);
    start_traffic(2, offsets);
    wait_done(3);
    cycles(rng.range(20, 90));

    // lane 4 out and its map rewritten
    reg_write(12'h001, {22'h0, 2'b11, run_lanes & ~8'h10});
    reg_write(12'h200 + 4 * 64 + 1, 0);
    for (int k = 0; k < 4; k++) begin
      int fl = rng.below(8);
      int t1 = rng.below(f);
      int t2 = rng.below(f);
      bit [13:0] e1 = get_entry(4, fl, t1);
      bit [13:0] e2 = get_entry(4, fl, t2);
      set_entry(4, fl, t1, e2);
      set_entry(4, fl, t2, e1);
      reg_write(12'h200 + 4 * 64 + fl * 8 + t1 / 2, {4'h0, map_img[4][fl * 8 + t1 / 2]});
      reg_write(12'h200 + 4 * 64 + fl * 8 + t2 / 2, {4'h0, map_img[4][fl * 8 + t2 / 2]});
    end
    reg_write(12'h200 + 4 * 64 + 1, {4'h0, map_img[4][1]});
    reg_read(12'h200 + 4 * 64 + 1, d);

    // lane 4 back while round T is sent and T+1 has counted records, so it joins from T+2
    c = last_done_count + 2;
    wait_header(c, 6000);
    cycles(10);
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});

    // lane 5 out, then back just after a round left, into the empty slot of the round two ahead
    wait_done(c + 2, 6000);
    cycles(rng.range(10, 40));
    reg_write(12'h001, {22'h0, 2'b11, run_lanes & ~8'h20});
    wait_done(c + 4, 6000);
    cycles(4);
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
    run_rounds(3);
    stop_traffic();
    wait_quiet(100);

    // lane 1 out and back while both slots are empty, so both keep it
    reg_write(12'h001, {22'h0, 2'b11, run_lanes & ~8'h02});
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
    c = next_round;
    start_traffic(c, offsets);
    run_rounds(2);
    stop_traffic();
    wait_quiet(100);

    // the timers at their longest, so that a close before them is a close by count
    reg_write(12'h003, 32'h0000_FFFF);

    // one lane short in the last round of a burst, so disabling that lane completes the round
    c = next_round;
    mods[c + 1] = M_HALFLANE;
    start_traffic(c, offsets);
    run_rounds(2);
    stop_traffic();
    cycles(20);
    reg_write(12'h001, {22'h0, 2'b11, run_lanes & ~(8'h1 << lane)});
    wait_done(c + 1);
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});

    // every lane short, so disabling every lane closes the started round at once
    wait_quiet(20);
    c = next_round;
    mods[c + 1] = M_STOPHALF;
    start_traffic(c, offsets);
    run_rounds(2);
    stop_traffic();
    cycles(20);
    reg_write(12'h001, {22'h0, 2'b11, 8'h00});
    wait_done(c + 1);
    cycles(10);

    // nothing counted and nothing sent, so a round write is performed
    reg_write(12'h002, 500);
    reg_check(12'h004, 0);
    reg_check(12'h002, 500);

    // records of T+1 skip the empty round T. Disabling every lane then closes round 501 at once,
    // and a round write while xoff holds it in the packer is refused.
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
    for (int k = 0; k < 6; k++) begin
      beat_t b;
      b.frame = 1;
      b.data = make_record(k % 8, k % f, 501, k % 3);
      b.round = -1;
      b.guar = 0;
      lane_q[lane].push_back(b);
    end
    cycles(30);
    fork
      xoff_high(400);
    join_none
    wait (xoff === 1'b1);
    reg_write(12'h001, {22'h0, 2'b11, 8'h00});
    cycles(20);
    reg_write(12'h002, 700);
    reg_check(12'h004, 32'h2);
    reg_check(12'h002, 501);
    reg_write(12'h004, 32'h2);

    // round 501 leaves after xoff, and the write goes through
    wait_done(501, 2000);
    cycles(10);
    reg_write(12'h002, 700);
    reg_check(12'h004, 0);
    reg_check(12'h002, 700);
    reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});
    bring_up(700, 0, 0);
    start_traffic(702, offsets);
    run_rounds(2);
    stop_traffic();
    wait_quiet(300);
  endtask

  task automatic run_collide();
    int offsets[8];
    bit [13:0] e;
    run_lanes = 8'b0000_0110;
    traffic_lanes = 8'b0000_0110;
    m.group_of_lane[2] = m.group_of_lane[1];
    make_map();
    // same beat on both lanes, one lane twice, and ten beats apart
    for (int k = 0; k < 10; k++) begin
      int la = 1;
      int lb = (k >= 4 && k < 6) ? 1 : 2;
      int ia = k * 7 + 1;
      int ib = (lb == 1) ? k * 7 + 50 : k * 9 + 3;
      pair_lane_a.push_back(la);
      pair_idx_a.push_back(ia);
      pair_lane_b.push_back(lb);
      pair_idx_b.push_back(ib);
      pair_shift.push_back(k >= 6 ? 10 : 0);
      e = get_entry(la, ia / f, ia % f);
      e[11] = 1;
      set_entry(lb, ib / f, ib % f, e);
    end
    collide_mode = 1;
    bring_up(0, 0, 1);
    for (int l = 0; l < 8; l++) offsets[l] = 0;
    start_traffic(2, offsets);
    run_rounds(6);
    stop_traffic();
    wait_quiet(300);
  endtask

  task automatic run_access();
    int offsets[8];
    bit [31:0] d;
    int c;
    int s_bound = n / 16 - 7;
    run_lanes = 8'b1000_0001;
    traffic_lanes = 8'b1000_0001;
    make_map();
    bring_up(0, 0, 1);

    // refused accesses and status
    reg_write(12'h200 + 5, 32'h0123_4567);
    reg_check(12'h200 + 5, 0);
    reg_check(12'h004, 32'h1);
    reg_write(12'h004, 32'h1);
    reg_check(12'h004, 0);
    reg_write(12'h002, 77);
    reg_check(12'h004, 32'h2);
    reg_write(12'h000, 1);
    reg_write(12'h8C3, 1);
    reg_check(12'h004, 32'h6);
    reg_write(12'h004, 32'h4);
    reg_check(12'h004, 32'h2);
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_check(12'h004, 0);
    reg_write(12'h005, 32'hFFFF_FFFF);
    reg_check(12'h005, 0);
    reg_check(12'h100, 0);
    reg_check(12'h400, 0);
    reg_check(12'h7FF, 0);
    reg_check(12'h000, 32'hC05A_0000 + n);

    // lanes at the skew bound, xoff low
    for (int l = 0; l < 8; l++) offsets[l] = 0;
    offsets[7] = s_bound;
    start_traffic(2, offsets, 1);
    run_rounds(4);
    stop_traffic();
    wait_quiet(400);

    // skew and xoff sharing the bound
    offsets[7] = s_bound - 24;
    c = next_round;
    start_traffic(c, offsets, 1);
    for (int k = 0; k < 4; k++) begin
      wait_header(c + k);
      cycles(6);
      xoff_high(24);
    end
    traffic_end = (c + 4) & 24'hFFFFFF;
    stop_traffic();
    wait_quiet(400);

    // history of the last rounds
    for (int k = 0; k < 12; k++) begin
      int r = (c + 3 - k % 3) & 31;
      reg_read(12'h800 + r * 64 + ((k < 3) ? 0 : (k < 6) ? npay - 1 : rng.below(npay)), d);
    end

    // drop counters clear on a write
    c = next_round;
    for (int k = 0; k < 3; k++) begin
      beat_t b;
      b.frame = 1;
      b.data = make_record(k, 0, c + 20, 0);
      b.round = -1;
      b.guar = 0;
      lane_q[0].push_back(b);
    end
    cycles(30);
    reg_read(12'h011, d);
    reg_write(12'h011, 5);
    reg_check(12'h011, 0);

    // ROUND refused while a round is being sent, then performed when quiet. Round T holds a few
    // records, so the far tag that follows closes it by the skew timer instead of skipping it.
    begin
      beat_t b;
      for (int k = 0; k < 8; k++) begin
        b.frame = 1;
        b.data = make_record(0, k % 4, (k < 4) ? c : c + 2, 0);
        b.round = -1;
        b.guar = 0;
        lane_q[0].push_back(b);
      end
    end
    wait_header(c);
    fork
      xoff_high(300);
      begin
        cycles(8);
        reg_write(12'h001, {22'h0, 2'b11, 8'h00});
        reg_write(12'h002, 32'h0012_3456);
        reg_check(12'h004, 32'h2);
        reg_write(12'h004, 32'h2);
      end
    join
    wait_quiet(200);
    reg_write(12'h002, 32'h0012_3456);
    reg_check(12'h002, 32'h0012_3456);
    reg_check(12'h004, 0);
  endtask

  // resets in operation

  function automatic real round_start(int c, int lane);
    longint key = longint'(c & 24'hFFFFFF) * 8 + lane;
    return first_rec_t.exists(key) ? first_rec_t[key] : INF;
  endfunction

  // round c has a record at the pins of an enabled lane between lo and hi
  function automatic bit round_in(int c, real lo, real hi);
    for (int l = 0; l < 8; l++) begin
      real s = round_start(c, l);
      if (run_lanes[l] && s < INF && s <= hi && round_start(c + 1, l) > lo) return 1;
    end
    return 0;
  endfunction

  // 0 full, 1 short, 2 lost
  function automatic int round_cost(int c, output bit [63:0] mask);
    obs_round_c o = sent_round(c);
    bit [63:0] enabled = 0;
    mask = 0;
    if (o == null) return 2;
    for (int l = 0; l < 8; l++) if (run_lanes[l]) enabled[8 * l +: 8] = 8'hFF;
    mask = mask_of(o);
    return ((mask & enabled) == 0) ? 0 : 1;
  endfunction

  // rounds in required must be short or lost, rounds in allowed may be, and every other round must be
  // full. Returns the count of rounds that break this, and reports them when told to.
  function automatic int judge_rounds(string what, int first, int last, int required[int], int allowed[int],
                                      bit report = 1);
    string text = "";
    int bad = 0;
    for (int c = first; c <= last; c++) begin
      bit [63:0] mask;
      int cost = round_cost(c, mask);
      bit ok = allowed.exists(c) || cost == 0;
      text = {text, (cost == 0) ? "F" : (cost == 1) ? "S" : "L"};
      if (required.exists(c) && cost == 0) begin
        if (report) fail($sformatf("%s: round %0d is full, although the reset costs it records", what, c));
        bad++;
      end
      if (!ok) begin
        bad++;
        if (report) fail($sformatf("%s: round %0d is %s (mask %016h), which the reset may not cost", what, c,
                                   (cost == 1) ? "short" : "lost", mask));
      end
    end
    if (report) $display("%s: rounds %0d to %0d %s", what, first, last, text);
    return bad;
  endfunction

  task automatic at_round_offset(int offset, output int r);
    r = next_round;
    while (!first_rec_t.exists(longint'(r) * 8)) @(posedge core_clk);
    wait_core_cycle(first_rec_t[longint'(r) * 8] + offset);
  endtask

  // the rounds that a lane reset may cost: those with a record at the pins from 8 cycles before
  // assertion, which may still be in capture or a FIFO, until the FIFOs write again, and the restart
  // round. Every later round is full.
  function automatic void rx_cost(int r, int restart, int first, int last, real t_assert, real t_release,
                                  ref int required[int], ref int allowed[int]);
    required.delete();
    allowed.delete();
    for (int c = first; c <= last; c++) begin
      if (round_in(c, t_assert - 7.0, t_release + 16.0)) required[c] = 1;
      if (round_in(c, t_assert - 9.0, t_release + 28.0) && c <= restart) allowed[c] = 1;
    end
    for (int c = r; c <= restart; c++) allowed[c] = 1;
  endfunction

  // a lane reset of len_ns at offset cycles into round r at lane 0, optionally with xoff high for
  // xoff_cycles while the restart round departs
  task automatic rx_trial(int offset, real len_ns, int xoff_cycles);
    int r;
    int restarts[$];
    int first;
    int last;
    int best;
    int best_bad;
    real t_assert;
    real t_release;
    at_round_offset(offset, r);
    t_assert = now_cyc();
    rx_reset_pulse(len_ns);
    t_release = now_cyc();
    cycles(40);

    // the restart round is the latest at the pins of any lane 6 cycles after the FIFOs write again,
    // which they do about 22 cycles after release. Where a round boundary falls within that
    // tolerance both rounds are tried.
    for (int c = r - 1; c <= r + 16; c++) if (round_in(c, t_release + 25.0, t_release + 31.0)) restarts.push_back(c);
    if (restarts.size() == 0) begin
      fail($sformatf("midreset rx_rst_n %0.0f ns at +%0d of round %0d: no round at the pins after release", len_ns, offset, r));
      return;
    end
    if (xoff_cycles > 0) begin
      wait_header(restarts[0]);
      cycles(2);
      xoff_high(xoff_cycles);
    end
    first = r - 2;
    last = restarts[$] + 6;
    wait_done(last, 3000);
    cycles(20);

    best = 0;
    best_bad = 1 << 30;
    foreach (restarts[k]) begin
      int required[int];
      int allowed[int];
      int restart = restarts[k];
      int bad;

      rx_cost(r, restart, first, last, t_assert, t_release, required, allowed);
      bad = judge_rounds("", first, last, required, allowed, 0);
      if (bad < best_bad) begin
        best = k;
        best_bad = bad;
      end
    end
    begin
      int required[int];
      int allowed[int];
      int restart = restarts[best];
      rx_cost(r, restart, first, last, t_assert, t_release, required, allowed);
      void'(judge_rounds($sformatf("midreset rx_rst_n %0.0f ns at +%0d of round %0d%s, restart round %0d", len_ns, offset, r,
                                   (xoff_cycles > 0) ? $sformatf(", xoff %0d cycles", xoff_cycles) : "", restart),
                         first, last, required, allowed));
    end
  endtask

  // reg_rst_n cutting a read, then an access in the next reg_clk cycle: no round is lost
  task automatic reg_trial(int offset);
    int r;
    int required[int];
    int allowed[int];
    bit [31:0] d;
    at_round_offset(offset, r);
    fork
      reg_read(12'h002, d);
      begin
        #(1.5 * reg_ps / 1000.0);
        reg_reset_pulse(60.0 + rng.range(0, 20));
      end
    join
    reg_read(12'h001, d);
    wait_done(r + 3, 3000);
    void'(judge_rounds($sformatf("midreset reg_rst_n at +%0d of round %0d", offset, r), r - 2, r + 3, required, allowed));
  endtask

  // core_rst_n at offset cycles into round r. Software then disables every lane, writes TIMERS
  // (optionally), and early in a round q writes ROUND with the round at the pins plus ahead, and CONTROL.
  task automatic core_trial(int offset, int ahead, bit timers);
    int r;
    int q;
    int named;
    int first_sent;
    int required[int];
    int allowed[int];
    bit [31:0] d;
    string what;
    at_round_offset(offset, r);
    void'(judge_rounds($sformatf("midreset core_rst_n at +%0d of round %0d, rounds sent before it", offset, r),
                       r - 3, last_done_count, required, allowed));
    for (int c = r - 2; c <= r + ahead + 8; c++) unprot[c & 24'hFFFFFF] = 1;
    core_reset_pulse(100.0 + rng.range(0, 40));
    reg_write(12'h001, {22'h0, 2'b11, 8'h00});
    if (timers) reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});

    // both writes take at most 16 reg_clk cycles, well inside a round
    q = next_round;
    while (!first_rec_t.exists(longint'(q) * 8)) @(posedge core_clk);
    wait_core_cycle(first_rec_t[longint'(q) * 8] + 4);
    named = (q + ahead) & 24'hFFFFFF;
    reg_write(12'h002, named);
    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
    reg_check(12'h004, 0);
    wait_done(named + 3, 3000 + 100 * ahead);
    cycles(20);
    reg_read(12'h011, d);

    // nothing before the named round is sent, and the round count continues from it
    first_sent = -1;
    foreach (sent_rounds[c]) if (first_sent < 0) first_sent = c;
    what = $sformatf("midreset core_rst_n at +%0d of round %0d, ROUND %0d written in round %0d", offset, r, named, q);
    if (first_sent != named) fail($sformatf("%s: first round sent after the reset is %0d", what, first_sent));
    if (ahead == 0) begin
      required[q] = 1;
      allowed[q] = 1;
    end
    void'(judge_rounds(what, named, named + 3, required, allowed));
  endtask

  task automatic run_midreset();
    int offsets[8];
    run_lanes = 8'hFF;
    traffic_lanes = 8'hFF;
    make_map();
    bring_up(0, 0, 1);
    random_offsets(offsets, 3);
    start_traffic(2, offsets);
    wait_done(3);

    // lane reset at its minimum and up to about one round, in each part of a round
    rx_trial(4, 20.0, 0);
    rx_trial(48, 20.0, 0);
    rx_trial(90, 20.0, 0);
    rx_trial(30, 60.0, 0);
    rx_trial(70, 85.0, 0);
    rx_trial(92, 85.0, 0);

    // over two round times, and up to the longest reset that keeps the restart within 15 round times
    rx_trial(20, 200.0, 0);
    rx_trial(60, 330.0, 0);
    rx_trial(35, 700.0, 0);
    rx_trial(80, 1200.0, 0);

    // xoff while the short round departs, within the skew bound
    rx_trial(50, 20.0, n / 16 - 7 - 6);
    rx_trial(10, 85.0, n / 16 - 7 - 6);

    // register port reset
    reg_trial(10);
    reg_trial(50);
    reg_trial(90);

    // core reset, and the round named by ROUND at the pins, later, and at most 15 ahead
    core_trial(30, 0, 0);
    core_trial(80, 2, 1);
    core_trial(55, 15, 0);
    stop_traffic();
    wait_quiet(300);
  endtask

  // window boundary cases

  function automatic void push_record(int lane, int fl, int tone, int tag, int state, int round, bit guar);
    beat_t b;
    b.frame = 1;
    b.data = make_record(fl, tone, tag, state);
    b.round = round;
    b.guar = guar;
    lane_q[lane].push_back(b);
  endfunction

  function automatic void push_round(int lane, int c);
    int order[$];
    for (int idx = 0; idx < rpl; idx++) order.push_back(idx);
    shuffle(order);
    foreach (order[p]) push_record(lane, order[p] / f, order[p] % f, c, random_state(), c, 1);
  endfunction

  // the swept records are leaked, so each shows as its stabilizer's leakage flag whatever the
  // previous outcome; this picks a tone whose entry writes a stabilizer
  function automatic int written_tone(int lane, int fl);
    for (int t = f - 1; t >= 0; t--) begin
      bit [13:0] e = get_entry(lane, fl, t);
      if (e[11] && int'(e[9:0]) < n) return t;
    end
    fail($sformatf("lane %0d feedline %0d has no tone that writes a stabilizer", lane, fl));
    return 0;
  endfunction

  function automatic int stabilizer_of(int lane, int fl, int tone);
    bit [13:0] e = get_entry(lane, fl, tone);
    return int'(e[9:0]);
  endfunction

  function automatic obs_round_c sent_round(int c);
    int key = c & 24'hFFFFFF;
    return sent_rounds.exists(key) ? sent_rounds[key] : null;
  endfunction

  function automatic bit leak_flag(obs_round_c o, int s);
    if (o == null || 3 + s / 16 >= o.flit.size()) return 0;
    return o.flit[3 + s / 16][16 + s % 16];
  endfunction

  function automatic bit [63:0] mask_of(obs_round_c o);
    return {o.flit[2], o.flit[1]};
  endfunction

  function automatic string sweep_text(int outcome[$], string letters);
    string text = "";
    foreach (outcome[i]) text = {text, letters.substr(outcome[i], outcome[i])};
    return text;
  endfunction

  // outcomes of a sweep, in order of pin time, never step back
  function automatic bit in_order(int outcome[$]);
    for (int i = 1; i < outcome.size(); i++) if (outcome[i] < outcome[i-1]) return 0;
    return 1;
  endfunction

  task automatic wait_core_cycle(real at);
    while (now_cyc() < at - 0.5) @(posedge core_clk);
  endtask

  task automatic read_drops(int addr, inout int last, output int rise);
    bit [31:0] d;
    reg_read(addr, d);
    rise = int'(d[15:0]) - last;
    last = int'(d[15:0]);
  endtask

  // round r is complete and held by xoff. Lanes A and B send round r+1 with parity errors, then
  // four good records of r+2, so T jumps to r+2 when r leaves unless lane L's one record of r+1,
  // pushed offset cycles after the first header flit of r, was counted first
  task automatic jump_trial(int r, int offset, int lanes[3], int fl, int tone);
    int t_count;
    fork
      xoff_high(rpl + 60);
    join_none
    wait (xoff === 1'b1);
    foreach (lanes[i]) push_round(lanes[i], r);
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 24; k++) begin
        beat_t b;
        b.frame = 1;
        b.data = make_record(k % 8, k % f, r + 1, k % 2);
        b.data[14] = ~b.data[14];
        b.round = -1;
        b.guar = 0;
        lane_q[lanes[i]].push_back(b);
      end
      far_records(lanes[i], r + 2, 4);
    end
    wait_header(r);
    wait_core_cycle(header_launch[r & 24'hFFFFFF] + offset);
    push_record(lanes[2], fl, tone, r + 1, 2, r + 1, 0);

    // a tag four ahead closes a round r+1 that counted the record by SKEW_TIMEOUT, or skips the
    // empty round r+2 after a jump. T then jumps to r+4.
    wait_done(r);
    cycles(16);
    far_records(lanes[0], r + 4, 4);
    settle_round(t_count, 60);
    if (t_count != ((r + 4) & 24'hFFFFFF)) fail($sformatf("jump boundary: T at %0d after round %0d, expected %0d", t_count, r, r + 4));
    cycles(8);
  endtask

  // the sweep covers the leave cycle as far as the model's windows place it (record depth
  // D_LO to D_HI, last row read from LEAVE_EARLY before the second-to-last payload flit), with
  // two more cycles on each side. It returns the offset whose record reaches the window check in
  // the leave cycle.
  task automatic jump_boundary(int lanes[3], output int leave_offset);
    int fl = 5;
    int tone = written_tone(lanes[2], fl);
    int stab = stabilizer_of(lanes[2], fl, tone);
    int first = npay + 1 - $rtoi(LEAVE_EARLY + D_HI) - 4;
    int last = npay + 3 - $rtoi(D_LO) + 1;
    int r;
    int stray_last;
    int late_last;
    int trial_round[$];
    int drops[$];
    int outcome[$];
    int count[3] = '{0, 0, 0};
    bit [31:0] d;
    reg_read(12'h002, d);
    r = d[23:0];
    reg_read(12'h011, d);
    stray_last = d[15:0];
    reg_read(12'h013, d);
    late_last = d[15:0];
    for (int offset = first; offset <= last; offset++) begin
      int stray;
      int late;
      jump_trial(r, offset, lanes, fl, tone);
      read_drops(12'h011, stray_last, stray);
      read_drops(12'h013, late_last, late);
      trial_round.push_back(r);
      drops.push_back(stray + late);
      r = (r + 4) & 24'hFFFFFF;
    end

    // the record shows under round count r+1 alone, or is dropped
    foreach (trial_round[i]) begin
      int c = trial_round[i];
      obs_round_c next = sent_round(c + 1);
      bit present = leak_flag(next, stab);
      if (next != null && !present)
        fail($sformatf("jump boundary: round %0d sent without the one record that it counted", c + 1));
      for (int ahead = 2; ahead <= 3; ahead++) begin
        if (leak_flag(sent_round(c + ahead), stab))
          fail($sformatf("jump boundary: record of round %0d pushed at +%0d shows under round %0d", c + 1, first + i, c + ahead));
      end
      if (drops[i] > 1 || (present && drops[i] != 0))
        fail($sformatf("jump boundary: record of round %0d pushed at +%0d present %0b with %0d drops counted", c + 1, first + i, present, drops[i]));
      outcome.push_back(present ? 0 : (drops[i] != 0) ? 2 : 1);
      count[outcome[i]]++;
    end
    $display("jump boundary: record pushed %0d to %0d cycles after the first header flit: %s (C counted in T+1, D discarded, S dropped)",
             first, last, sweep_text(outcome, "CDS"));
    if (!in_order(outcome)) fail("jump boundary: outcomes out of pin order");
    if (count[0] < 2 || count[2] < 2) fail("jump boundary: the sweep does not reach two cycles on each side of the leave cycle");
    if (count[1] > 1) fail($sformatf("jump boundary: %0d pin times discarded, which spans more than the leave cycle", count[1]));
    leave_offset = first + count[0];
  endtask

  // round r is complete and held by xoff while lanes A and B send part of r+1, so T advances by
  // one when r leaves and the slot of r opens for r+2. Lane L's first record of r+2, on a tone that
  // it sent in r, is pushed offset cycles after the first header flit of r.
  task automatic clear_trial(int r, int offset, int lanes[3], int fl, int tone, inout int over_last, output int over);
    int drained;
    int t_count;
    fork
      xoff_high(rpl + 40);
    join_none
    wait (xoff === 1'b1);
    foreach (lanes[i]) push_round(lanes[i], r);
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 6; k++) push_record(lanes[i], k, (k + i) % f, r + 1, k % 2, r + 1, 0);
    end
    wait_header(r);
    wait_core_cycle(header_launch[r & 24'hFFFFFF] + offset);
    push_record(lanes[2], fl, tone, r + 2, 2, r + 2, 0);
    wait_done(r + 1);
    read_drops(12'h012, over_last, over);

    // four records of r+4 start the timers of r+2 and r+3, and T jumps to r+4 after r+2 leaves.
    // Without the record, r+2 is empty and is skipped.
    far_records(lanes[0], r + 4, 4);
    settle_round(t_count, 60);
    if (t_count != ((r + 4) & 24'hFFFFFF)) fail($sformatf("tone map clear: T at %0d after round %0d, expected %0d", t_count, r, r + 4));
    read_drops(12'h012, over_last, drained);
    cycles(8);
  endtask

  // the sweep runs from the leave cycle to four cycles after it, the first of which must be the
  // first cycle of round r+2 in the slot
  task automatic tone_map_clear(int lanes[3], int leave_offset);
    int fl = 2;
    int tone = written_tone(lanes[2], fl);
    int stab = stabilizer_of(lanes[2], fl, tone);
    int r;
    int over_last;
    int trial_round[$];
    int drops[$];
    int outcome[$];
    int count[2] = '{0, 0};
    bit [31:0] d;
    reg_write(12'h014, 0);
    reg_read(12'h002, d);
    r = d[23:0];
    reg_read(12'h012, d);
    over_last = d[15:0];
    for (int offset = leave_offset - 1; offset <= leave_offset + 4; offset++) begin
      int over;
      clear_trial(r, offset, lanes, fl, tone, over_last, over);
      trial_round.push_back(r);
      drops.push_back(over);
      r = (r + 4) & 24'hFFFFFF;
    end

    // the record shows under round count r+2, or was an overrun before the slot opened
    foreach (trial_round[i]) begin
      int c = trial_round[i];
      obs_round_c own = sent_round(c + 2);
      bit present = leak_flag(own, stab);
      if (own == null && drops[i] == 0) fail($sformatf("tone map clear: round %0d neither sent nor its record dropped", c + 2));
      if (leak_flag(sent_round(c + 1), stab) || leak_flag(sent_round(c + 3), stab))
        fail($sformatf("tone map clear: record of round %0d shows under another round", c + 2));
      if (present == (drops[i] != 0) || drops[i] > 1)
        fail($sformatf("tone map clear: record of round %0d pushed at +%0d present %0b with %0d overruns counted",
                       c + 2, leave_offset - 1 + i, present, drops[i]));
      outcome.push_back(present ? 1 : 0);
      count[outcome[i]]++;
    end
    $display("tone map clear: record pushed %0d to %0d cycles after the first header flit: %s (O overrun, C counted in T+1)",
             leave_offset - 1, leave_offset + 4, sweep_text(outcome, "OC"));
    if (!in_order(outcome)) fail("tone map clear: outcomes out of pin order");
    if (count[0] == 0 || count[1] == 0) fail("tone map clear: the sweep does not cross the opening of the slot");
    reg_check(12'h014, 0);
  endtask

  // one feedline of lane L sends every tone but one, which follows the first record by TIMEOUT
  // plus offset cycles at the pins, so that it reaches the window check around the cycle in which
  // the age of round T reaches TIMEOUT
  task automatic timer_drain(int lane);
    int fl = 6;
    int tone = written_tone(lane, fl);
    int stab = stabilizer_of(lane, fl, tone);
    int timeout = 30;
    int r;
    int late_last = 0;
    int trial_round[$];
    int drops[$];
    int outcome[$];
    int count[2] = '{0, 0};
    bit [31:0] d;
    reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(timeout)});
    reg_write(12'h013, 0);
    reg_read(12'h002, d);
    r = d[23:0];
    for (int offset = -4; offset <= 6; offset++) begin
      real start;
      int late;
      @(posedge core_clk);
      start = now_cyc();
      for (int t = 0; t < f; t++) if (t != tone) push_record(lane, fl, t, r, rng.below(2), r, 1);
      wait_core_cycle(start + timeout + offset);
      push_record(lane, fl, tone, r, 2, r, 0);
      wait_done(r);
      read_drops(12'h013, late_last, late);
      trial_round.push_back(r);
      drops.push_back(late);
      r = (r + 1) & 24'hFFFFFF;
    end

    // the mask bit is clear with the record in the payload, or set with the record dropped as late
    foreach (trial_round[i]) begin
      obs_round_c o = sent_round(trial_round[i]);
      bit present;
      bit flagged;
      if (o == null || o.flit.size() < 3 + npay) begin
        fail($sformatf("timer drain: round %0d not sent whole", trial_round[i]));
        continue;
      end
      present = leak_flag(o, stab);
      flagged = mask_of(o)[lane * 8 + fl];
      if (present == flagged)
        fail($sformatf("timer drain: round %0d mask bit %0d is %0b with the record of its last tone %s the payload",
                       trial_round[i], lane * 8 + fl, flagged, present ? "in" : "missing from"));
      if (drops[i] != (present ? 0 : 1))
        fail($sformatf("timer drain: round %0d LATE_DROPS rose by %0d with the record %s the payload",
                       trial_round[i], drops[i], present ? "in" : "missing from"));
      outcome.push_back(present ? 0 : 1);
      count[outcome[i]]++;
    end
    $display("timer drain: last tone %0d to %0d cycles after TIMEOUT at the pins: %s (C counted, L late)",
             -4, 6, sweep_text(outcome, "CL"));
    if (!in_order(outcome)) fail("timer drain: outcomes out of pin order");
    if (count[0] == 0 || count[1] == 0) fail("timer drain: the sweep does not cross the timer close");
    reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});
  endtask

  // top level

  initial begin
    xoff = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    core_rst_n = 0;
    rx_rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    for (int l = 0; l < 8; l++) begin
      rx_stop[l] = 0;
      rx_stopped[l] = 0;
      rx_fall_t[l] = 0.0;
      rx_drift_ps[l] = 0;
      beats_done[l] = 0;
      stop_t[l] = 0.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("verbose=%d", verbose));
    begin
      int core_ps;
      core_ps = $rtoi(period_ns * 1000.0 + 0.5);
      core_hi_ps = core_ps / 2;
      core_lo_ps = core_ps - core_hi_ps;
      // the rx clocks run at exactly half the core rate
      rx_half_ps = core_ps;
    end
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    for (int l = 0; l < 8; l++) begin
      lane_rng[l] = new(rng.next() + 64'(l));
      rx_phase_ps[l] = rng.range(0, 2 * rx_half_ps - 1);
    end
    if (test_name == "collide") rx_phase_ps[2] = rx_phase_ps[1];
    if (test_name == "access") begin
      // lane 7 trails lane 0 by most of a beat
      rx_phase_ps[0] = 100;
      rx_phase_ps[7] = 100 + rx_half_ps - 120;
    end
    reg_ps = (test_name == "workload") ? 20000 : 4000;
    reg_phase_ps = rng.range(0, reg_ps - 1);
    m = new();
    m.period = period_ns;
    m.verbose = verbose;
    model_on = 1;
    cfg_done = 1;
    $display("corona_sag_tb: test %s seed %0d core period %0d ps reg_clk %0d ps", test_name,
             seed, core_hi_ps + core_lo_ps, reg_ps);

    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    initial_resets(test_name == "minreset");
    read_id();
    for (int l = 0; l < 8; l++) m.group_of_lane[l] = l;
    case (test_name)
      "workload": run_workload();
      "xoff": run_xoff();
      "resets": run_resets();
      "minreset": run_minreset();
      "stopclk": run_stopclk();
      "errors": run_errors();
      "missing": run_missing();
      "tagwrap": run_tagwrap();
      "disable": run_disable();
      "collide": run_collide();
      "access": run_access();
      "midreset": run_midreset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int in_cycles;
    cycles(40);
    m.advance(now_cyc() - 20.0);
    m.advance(now_cyc() - 1.0);

    // cycles per round at the rx pins, from the first record of each round on each lane
    in_cycles = 0;
    foreach (first_rec_t[key]) begin
      longint nxt = key + 8;
      if (first_rec_t.exists(nxt)) begin
        int d = $rtoi(first_rec_t[nxt] - first_rec_t[key] + 0.5);
        if (d > in_cycles) in_cycles = d;
      end
    end

    m.final_check(now_cyc());
    // largest phase difference between enabled lanes, at the first record of each round
    begin
      real skew = 0.0;
      int rounds_seen[int];
      foreach (first_rec_t[key]) rounds_seen[int'(key / 8)] = 1;
      foreach (rounds_seen[c]) begin
        real lo = 1.0e30;
        real hi = -1.0e30;
        int lanes = 0;
        for (int l = 0; l < 8; l++) begin
          longint key = longint'(c) * 8 + l;
          if (!run_lanes[l] || !first_rec_t.exists(key)) continue;
          lanes++;
          if (first_rec_t[key] < lo) lo = first_rec_t[key];
          if (first_rec_t[key] > hi) hi = first_rec_t[key];
        end
        if (lanes == $countones(run_lanes) && hi - lo > skew && mods.exists(c) == 0) skew = hi - lo;
      end
      $display("lane skew %0.2f core cycles at most", skew);
    end
    if (m.items.size() > 0) begin
      int unsettled = 0;
      foreach (m.items[i]) if (m.items[i].kind != IT_REC) unsettled++;
      if (unsettled > 0) fail($sformatf("%0d model items left unsettled at the end", unsettled));
    end
    $display("summary: %0d rounds compared, %0d closed by count, %0d register reads checked, %0d accesses, %0d jumps, %0d uncertain records",
             m.rounds_compared, m.rounds_by_count, m.reads_checked, acc_count, m.jumps_seen, m.maybe_records);
    if (m.rounds_compared == 0) fail("no round was compared");
    if (test_name == "workload") begin
      $display("FIGURE stabilizers %0d", n);
      $display("FIGURE round_in_cycles %0d", in_cycles);
      $display("FIGURE round_out_cycles %0d", round_out_max);
      $display("FIGURE lost_records %0d", m.lost_records + m.guaranteed_lost);
      if (acc_time_max > 0.0) $display("register access took at most %0.1f reg_clk cycles", acc_time_max);
    end
    if (m.rounds_by_count > 0) $display("FIGURE latency_cycles %0d", m.latency_max);
    if (errors + m.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d bench errors, %0d model errors", errors, m.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
