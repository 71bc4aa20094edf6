`timescale 1ns/1ps

package load_rate_pkg;

  localparam int MEMBERS = 4096;

  // groups
  string   group_scope [$];
  string   group_key [$];
  string   group_clock [$];
  longint  loads [$];
  longint  window_loads [$];
  longint  last_load [$];
  int      index_of [string];

  // counters, each a member of one or more groups
  int      member_count = 0;
  int      member_width [MEMBERS];
  int      member_groups [MEMBERS][$];
  longint  member_cycles [MEMBERS];
  longint  member_toggles [MEMBERS];
  longint  member_window_cycles [MEMBERS];
  longint  member_window_toggles [MEMBERS];

  string   top_scope = "";
  bit      core_running;

  // the traffic window comes from the activity that an earlier run of the same workload printed
  bit      window_read = 1'b0;
  bit      window_given = 1'b0;
  longint  window_first = 0;
  longint  window_last = 0;

  function automatic void read_window();
    if (window_read) return;
    window_read = 1'b1;
    window_given = $value$plusargs("load_window_first=%d", window_first) != 0;
    window_given = window_given & ($value$plusargs("load_window_last=%d", window_last) != 0);
  endfunction

  // $realtime goes through a variable, because the simulator rounds it to the time unit inside an expression
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit in_window(longint time_ps);
    return window_given && time_ps >= window_first && time_ps <= window_last;
  endfunction

  // scope of a monitor instance, cut at the bound monitor
  function automatic string scope_of(string path);
    for (int position = 0; position + 13 <= path.len(); position++) begin
      if (path.substr(position, position + 12) == ".u_load_rates") return path.substr(0, position - 1);
    end
    return path;
  endfunction

  function automatic int add_member(int width);
    if (member_count == MEMBERS) $fatal(1, "load rate monitor: more than %0d counters", MEMBERS);
    read_window();
    member_width[member_count] = width;
    member_count++;
    return member_count - 1;
  endfunction

  function automatic int join_group(int member, string scope, string key, string clock);
    string identity = {scope, "\t", key, "\t", clock};
    int index;
    if (index_of.exists(identity)) begin
      index = index_of[identity];
    end else begin
      index = group_key.size();
      index_of[identity] = index;
      group_scope.push_back(scope);
      group_key.push_back(key);
      group_clock.push_back(clock);
      loads.push_back(0);
      window_loads.push_back(0);
      last_load.push_back(-1);
    end
    member_groups[member].push_back(index);
    return index;
  endfunction

  // members of a group share its clock, so a load of the group is counted once for each edge time
  function automatic void load(int index, longint time_ps, bit counted);
    if (last_load[index] == time_ps) return;
    last_load[index] = time_ps;
    loads[index]++;
    if (counted) window_loads[index]++;
  endfunction

  function automatic string relative(string scope);
    if (scope == "" || scope == top_scope) return "";
    if (top_scope != "" && scope.len() > top_scope.len() + 1 && scope.substr(0, top_scope.len() - 1) == top_scope) begin
      return scope.substr(top_scope.len() + 1, scope.len() - 1);
    end
    return scope;
  endfunction

  function automatic string group_name(int index);
    string scope = relative(group_scope[index]);
    return scope == "" ? group_key[index] : {scope, " ", group_key[index]};
  endfunction

endpackage

// KEYS lists the groups of these registers, the first being their own, separated by '|'. A key that begins with
// '/' is shared by every instance of the module, the others belong to the monitored instance.
module load_counter #(
  parameter int    WIDTH = 1,
  parameter string CLOCK = "core_clk",
  parameter string KEYS = "",
  parameter bit    TOTAL = 1'b1
) (
  input logic             clock,
  input logic             running,
  input logic [WIDTH-1:0] value
);

  int               member;
  int               groups [$];
  logic [WIDTH-1:0] last;
  bit               was_running = 1'b0;
  longint           time_ps;
  bit               counted;
  longint           toggled;

  initial begin
    automatic string scope = load_rate_pkg::scope_of($sformatf("%m"));
    automatic int start = 0;
    member = load_rate_pkg::add_member(WIDTH);
    for (int position = 0; position <= KEYS.len(); position++) begin
      if (position == KEYS.len() || KEYS[position] == "|") begin
        automatic string key = KEYS.substr(start, position - 1);
        if (key.len() > 1 && key[0] == "/") begin
          groups.push_back(load_rate_pkg::join_group(member, "", key.substr(1, key.len() - 1), CLOCK));
        end else begin
          groups.push_back(load_rate_pkg::join_group(member, scope, key, CLOCK));
        end
        start = position + 1;
      end
    end
    if (TOTAL) groups.push_back(load_rate_pkg::join_group(member, "", "total", CLOCK));
  end

  // The value sampled at an edge is the one before it, so the change between two samples is the load of the
  // earlier edge, which counts when the domain was out of reset at that edge.
  always @(posedge clock) begin
    if (was_running) begin
      time_ps = load_rate_pkg::now_ps();
      counted = load_rate_pkg::in_window(time_ps);
      load_rate_pkg::member_cycles[member]++;
      if (counted) load_rate_pkg::member_window_cycles[member]++;
      if (value != last) begin
        toggled = longint'($countones(value ^ last));
        load_rate_pkg::member_toggles[member] += toggled;
        if (counted) load_rate_pkg::member_window_toggles[member] += toggled;
        foreach (groups[position]) load_rate_pkg::load(groups[position], time_ps, counted);
      end
    end
    was_running = running;
    last = value;
  end

endmodule

// report and traffic window
// the traffic runs from the first record counted into a round to the last flit sent
module load_rate_report #(
  parameter int STABILIZERS = 1024
) (
  input logic       core_clk,
  input logic       core_reset_n,
  input logic [7:0] count_valid,
  input logic       flit_valid
);

  longint first_activity = -1;
  longint last_activity = -1;

  initial load_rate_pkg::top_scope = load_rate_pkg::scope_of($sformatf("%m"));

  // a package variable written from always_comb is not seen by the clock gate monitors, so it is set on the clock
  always @(posedge core_clk) begin
    load_rate_pkg::core_running = core_reset_n;
    if (core_reset_n && ((|count_valid) || flit_valid)) begin
      if (first_activity < 0) first_activity = load_rate_pkg::now_ps();
      last_activity = load_rate_pkg::now_ps();
    end
  end

  // group sums from their members
  final begin
    longint registers [$];
    longint cycles [$];
    longint toggles [$];
    longint window_cycles [$];
    longint window_toggles [$];
    bit     uneven [$];
    foreach (load_rate_pkg::group_key[index]) begin
      registers.push_back(0);
      cycles.push_back(-1);
      toggles.push_back(0);
      window_cycles.push_back(-1);
      window_toggles.push_back(0);
      uneven.push_back(1'b0);
    end
    for (int member = 0; member < load_rate_pkg::member_count; member++) begin
      foreach (load_rate_pkg::member_groups[member][position]) begin
        automatic int index = load_rate_pkg::member_groups[member][position];
        if (cycles[index] >= 0 && (cycles[index] != load_rate_pkg::member_cycles[member] ||
                                   window_cycles[index] != load_rate_pkg::member_window_cycles[member])) begin
          uneven[index] = 1'b1;
        end
        cycles[index] = load_rate_pkg::member_cycles[member];
        window_cycles[index] = load_rate_pkg::member_window_cycles[member];
        registers[index] += longint'(load_rate_pkg::member_width[member]);
        toggles[index] += load_rate_pkg::member_toggles[member];
        window_toggles[index] += load_rate_pkg::member_window_toggles[member];
      end
    end

    $display("LOAD_STABILIZERS\t%0d", STABILIZERS);
    $display("LOAD_ACTIVITY\t%0d\t%0d", first_activity, last_activity);
    if (load_rate_pkg::window_given) begin
      $display("LOAD_WINDOW\t%0d\t%0d", load_rate_pkg::window_first, load_rate_pkg::window_last);
    end
    foreach (load_rate_pkg::group_key[index]) begin
      if (uneven[index]) $display("LOAD_UNEVEN\t%s\t%s", load_rate_pkg::group_name(index), load_rate_pkg::group_clock[index]);
      $display("LOAD\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", load_rate_pkg::group_name(index),
               load_rate_pkg::group_clock[index], registers[index], cycles[index], load_rate_pkg::loads[index],
               toggles[index], window_cycles[index], load_rate_pkg::window_loads[index], window_toggles[index]);
    end
  end

endmodule

module stabilizer_array_loads #(
  parameter int ROWS = 32
) (
  input logic        clock,
  input logic        reset_n,
  input logic [1:0]  slot_entry [2][ROWS][32],
  input logic [31:0] previous_outcome [ROWS],
  input logic [31:0] row_event,
  input logic [31:0] row_leak
);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic [63:0] entry;

      always_comb begin
        for (int column = 0; column < 32; column++) entry[2*column +: 2] = slot_entry[slot][row][column];
      end

      load_counter #(
        .WIDTH(64),
        .KEYS($sformatf("slot_entry[%0d][%0d]|slot_entry[%0d]|all registers", slot, row, slot))
      ) u_counter (
        .clock(clock),
        .running(reset_n),
        .value(entry)
      );
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_previous
    load_counter #(
      .WIDTH(32),
      .KEYS($sformatf("previous_outcome[%0d]|previous_outcome|all registers", row))
    ) u_counter (
      .clock(clock),
      .running(reset_n),
      .value(previous_outcome[row])
    );
  end

  load_counter #(
    .WIDTH(64),
    .KEYS("row_event, row_leak|all registers")
  ) u_row (
    .clock(clock),
    .running(reset_n),
    .value({row_event, row_leak})
  );

endmodule

module map_lookup_loads #(
  parameter int TONES = 16
) (
  input logic             clock,
  input logic             reset_n,
  input logic [TONES-1:0] tone_map [2][8],
  input logic             count_valid,
  input logic             drop_parity,
  input logic             drop_stray,
  input logic             drop_overrun,
  input logic             drop_next,
  input logic             drop_late,
  input logic             drop_duplicate,
  input logic             count_slot,
  input logic [2:0]       count_feedline,
  input logic             count_error,
  input logic [2:0]       run_length,
  input logic [4:0]       far_tag,
  input logic             far_valid,
  input logic             lookup_odd,
  input logic [1:0]       lookup_code,
  input logic             write_valid,
  input logic             write_slot,
  input logic [9:0]       write_index,
  input logic [1:0]       write_code,
  input logic             map_pending,
  input logic             map_done,
  input logic [27:0]      map_rdata
);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar line = 0; line < 8; line++) begin : g_line
      load_counter #(
        .WIDTH(TONES),
        .KEYS($sformatf("tone_map[%0d][%0d]|tone_map[%0d]|all registers|/map_lookup tone_map[%0d][%0d]|/map_lookup tone_map[%0d]|/map_lookup all registers",
                        slot, line, slot, slot, line, slot))
      ) u_counter (
        .clock(clock),
        .running(reset_n),
        .value(tone_map[slot][line])
      );
    end
  end

  load_counter #(
    .WIDTH(38),
    .KEYS("record path|other registers|all registers|/map_lookup record path|/map_lookup other registers|/map_lookup all registers")
  ) u_record (
    .clock(clock),
    .running(reset_n),
    .value({count_valid, drop_parity, drop_stray, drop_overrun, drop_next, drop_late, drop_duplicate, count_slot,
            count_feedline, count_error, run_length, far_tag, far_valid, lookup_odd, lookup_code, write_valid,
            write_slot, write_index, write_code})
  );

  load_counter #(
    .WIDTH(30),
    .KEYS("map read|other registers|all registers|/map_lookup map read|/map_lookup other registers|/map_lookup all registers")
  ) u_read (
    .clock(clock),
    .running(reset_n),
    .value({map_pending, map_done, map_rdata})
  );

endmodule

// capture and FIFO of one lane
// bound at the top, where the lane number and so the name of its rx clock are known
module lane_loads #(
  parameter int    LANE = 0,
  parameter string CAPTURE = $sformatf("g_lane[%0d].u_rx_capture", LANE),
  parameter string FIFO = $sformatf("g_lane[%0d].u_rx_fifo", LANE),
  parameter string LANE_CLOCK = $sformatf("rx%0d_fclk", LANE)
) (
  input logic        lane_clock,
  input logic        core_clock,
  input logic        write_ready,
  input logic        core_reset_n,
  input logic [67:0] capture,
  input logic [33:0] entries [8],
  input logic [7:0]  write_pointers,
  input logic [20:0] write_synchronizers,
  input logic [8:0]  read_pointers,
  input logic [33:0] staging,
  input logic [12:0] read_synchronizers
);

  load_counter #(
    .WIDTH(68),
    .CLOCK(LANE_CLOCK),
    .KEYS({CAPTURE, " all registers"})
  ) u_capture (
    .clock(lane_clock),
    .running(write_ready),
    .value(capture)
  );

  for (genvar word = 0; word < 8; word++) begin : g_entry
    load_counter #(
      .WIDTH(34),
      .CLOCK(LANE_CLOCK),
      .KEYS($sformatf("%s entries[%0d]|%s entries|%s write side", FIFO, word, FIFO, FIFO))
    ) u_counter (
      .clock(lane_clock),
      .running(write_ready),
      .value(entries[word])
    );
  end

  load_counter #(
    .WIDTH(8),
    .CLOCK(LANE_CLOCK),
    .KEYS({FIFO, " write pointer|", FIFO, " write side"})
  ) u_write_pointers (
    .clock(lane_clock),
    .running(write_ready),
    .value(write_pointers)
  );

  load_counter #(
    .WIDTH(21),
    .CLOCK(LANE_CLOCK),
    .KEYS({FIFO, " write side synchronizers|", FIFO, " write side"})
  ) u_write_synchronizers (
    .clock(lane_clock),
    .running(write_ready),
    .value(write_synchronizers)
  );

  load_counter #(
    .WIDTH(9),
    .KEYS({FIFO, " read pointer|", FIFO, " read side|/rx_fifo read side"})
  ) u_read_pointers (
    .clock(core_clock),
    .running(core_reset_n),
    .value(read_pointers)
  );

  load_counter #(
    .WIDTH(34),
    .KEYS({FIFO, " staging words|", FIFO, " read side|/rx_fifo read side"})
  ) u_staging (
    .clock(core_clock),
    .running(core_reset_n),
    .value(staging)
  );

  load_counter #(
    .WIDTH(13),
    .KEYS({FIFO, " read side synchronizers|", FIFO, " read side|/rx_fifo read side"})
  ) u_read_synchronizers (
    .clock(core_clock),
    .running(core_reset_n),
    .value(read_synchronizers)
  );

endmodule

module round_window_loads #(
  parameter int COUNT_WIDTH = 4
) (
  input logic                   clock,
  input logic                   reset_n,
  input logic [COUNT_WIDTH-1:0] feedline_count [2][64],
  input logic [63:0]            feedline_error [2],
  input logic [63:0]            close_mask,
  input logic [2:0]             phase,
  input logic [23:0]            round_count,
  input logic [14:0]            ahead,
  input logic                   close_valid,
  input logic [1:0]             slot_open,
  input logic [1:0]             slot_clear,
  input logic                   round_refused,
  input logic                   next_dropped,
  input logic                   late_open,
  input logic                   left,
  input logic [7:0]             lane_copy [2],
  input logic [1:0]             started,
  input logic [7:0]             moved [2],
  input logic [1:0]             filled,
  input logic [7:0]             age [2]
);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [64*COUNT_WIDTH-1:0] count;

    always_comb begin
      for (int line = 0; line < 64; line++) count[COUNT_WIDTH*line +: COUNT_WIDTH] = feedline_count[slot][line];
    end

    load_counter #(
      .WIDTH(64 * COUNT_WIDTH),
      .KEYS($sformatf("feedline_count[%0d]|all registers", slot))
    ) u_count (
      .clock(clock),
      .running(reset_n),
      .value(count)
    );

    load_counter #(
      .WIDTH(64),
      .KEYS($sformatf("feedline_error[%0d]|all registers", slot))
    ) u_error (
      .clock(clock),
      .running(reset_n),
      .value(feedline_error[slot])
    );
  end

  load_counter #(
    .WIDTH(64),
    .KEYS("close_mask|other registers|all registers")
  ) u_mask (
    .clock(clock),
    .running(reset_n),
    .value(close_mask)
  );

  load_counter #(
    .WIDTH(103),
    .KEYS("other registers|all registers")
  ) u_other (
    .clock(clock),
    .running(reset_n),
    .value({phase, round_count, ahead, close_valid, slot_open, slot_clear, round_refused, next_dropped, late_open, left,
            lane_copy[0], lane_copy[1], started, moved[0], moved[1], filled, age[0], age[1]})
  );

endmodule

module event_packer_loads (
  input logic         clock,
  input logic         reset_n,
  input logic [95:0]  history_buffer,
  input logic [31:0]  upper_half,
  input logic [6:0]   flit_number,
  input logic [31:0]  flit,
  input logic         read_slot,
  input logic [4:0]   read_row,
  input logic [4:0]   round_tag,
  input logic         hist_sram,
  input logic [7:0]   hist_addr,
  input logic         flit_valid,
  input logic         send_start,
  input logic         send_done,
  input logic         read_valid,
  input logic         hist_write,
  input logic [1:0]   xoff_chain
);

  load_counter #(
    .WIDTH(96),
    .KEYS("history_buffer|all registers")
  ) u_history_buffer (
    .clock(clock),
    .running(reset_n),
    .value(history_buffer)
  );

  load_counter #(
    .WIDTH(32),
    .KEYS("upper_half|all registers")
  ) u_upper_half (
    .clock(clock),
    .running(reset_n),
    .value(upper_half)
  );

  load_counter #(
    .WIDTH(66),
    .KEYS("other registers|all registers")
  ) u_other (
    .clock(clock),
    .running(reset_n),
    .value({flit_number, flit, read_slot, read_row, round_tag, hist_sram, hist_addr, flit_valid, send_start, send_done,
            read_valid, hist_write, xoff_chain})
  );

endmodule

module reg_block_loads (
  input logic        clock,
  input logic        reset_n,
  input logic [9:0]  control,
  input logic [15:0] timers,
  input logic [15:0] drop_count [5],
  input logic [2:0]  status,
  input logic        round_write,
  input logic [7:0]  map_valid,
  input logic        history_valid,
  input logic        access_done,
  input logic [31:0] access_rdata
);

  load_counter #(
    .WIDTH(26),
    .KEYS("configuration registers|all registers")
  ) u_configuration (
    .clock(clock),
    .running(reset_n),
    .value({control, timers})
  );

  load_counter #(
    .WIDTH(80),
    .KEYS("drop counters|other registers|all registers")
  ) u_drop_counters (
    .clock(clock),
    .running(reset_n),
    .value({drop_count[0], drop_count[1], drop_count[2], drop_count[3], drop_count[4]})
  );

  load_counter #(
    .WIDTH(46),
    .KEYS("other registers|all registers")
  ) u_other (
    .clock(clock),
    .running(reset_n),
    .value({status, round_write, map_valid, history_valid, access_done, access_rdata})
  );

endmodule

module reg_port_loads (
  input logic        reg_clock,
  input logic        reg_reset_n,
  input logic        core_clock,
  input logic        core_reset_n,
  input logic        request,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        hold_write,
  input logic [11:0] hold_address,
  input logic [31:0] hold_data,
  input logic [1:0]  reset_chain,
  input logic [1:0]  acknowledge_chain,
  input logic [1:0]  request_chain,
  input logic        access_valid,
  input logic        access_pending,
  input logic        acknowledge,
  input logic        access_write,
  input logic [11:0] access_addr,
  input logic [31:0] access_wdata,
  input logic [31:0] read_hold
);

  load_counter #(
    .WIDTH(83),
    .CLOCK("reg_clk"),
    .KEYS("requester side")
  ) u_requester (
    .clock(reg_clock),
    .running(reg_reset_n),
    .value({request, reg_ack, reg_rdata, hold_write, hold_address, hold_data, reset_chain, acknowledge_chain})
  );

  load_counter #(
    .WIDTH(82),
    .KEYS("core side")
  ) u_core (
    .clock(core_clock),
    .running(core_reset_n),
    .value({request_chain, access_valid, access_pending, acknowledge, access_write, access_addr, access_wdata,
            read_hold})
  );

endmodule

module tx_lane_loads (
  input logic        clock,
  input logic        reset_n,
  input logic        frame,
  input logic [15:0] data,
  input logic        divider_run,
  input logic        divider
);

  load_counter #(
    .WIDTH(19),
    .KEYS("all registers|/tx_lane all registers")
  ) u_counter (
    .clock(clock),
    .running(reset_n),
    .value({frame, data, divider_run, divider})
  );

endmodule

// history and the core reset synchronizer, bound at the top because history has no reset of its own
// read_word is the SRAM read data behind the port select, so it is left out of the totals
module top_loads (
  input logic         core_clk,
  input logic         core_reset_n,
  input logic         read_pending,
  input logic         read_done,
  input logic [127:0] read_word,
  input logic [1:0]   core_reset_chain
);

  load_counter #(
    .WIDTH(2),
    .KEYS("u_history other registers")
  ) u_history (
    .clock(core_clk),
    .running(core_reset_n),
    .value({read_pending, read_done})
  );

  load_counter #(
    .WIDTH(128),
    .KEYS("u_history read_word (SRAM read data)"),
    .TOTAL(1'b0)
  ) u_read_word (
    .clock(core_clk),
    .running(core_reset_n),
    .value(read_word)
  );

  load_counter #(
    .WIDTH(2),
    .KEYS("u_core_reset_sync chain")
  ) u_core_reset (
    .clock(core_clk),
    .running(core_reset_n),
    .value(core_reset_chain)
  );

endmodule

// enable duty of each clock gate, counted on its own clock from the core reset release
module clock_gate_loads (
  input logic clock,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  longint window_cycles = 0;
  longint window_enabled = 0;
  bit     was_running = 1'b0;

  always @(posedge clock) begin
    if (was_running) begin
      cycles++;
      enabled += longint'(enable);
      if (load_rate_pkg::in_window(load_rate_pkg::now_ps())) begin
        window_cycles++;
        window_enabled += longint'(enable);
      end
    end
    was_running = load_rate_pkg::core_running;
  end

  final begin
    $display("GATE\t%s\t%0d\t%0d\t%0d\t%0d", load_rate_pkg::relative(load_rate_pkg::scope_of($sformatf("%m"))),
             cycles, enabled, window_cycles, window_enabled);
  end

endmodule

bind corona_sag load_rate_report #(.STABILIZERS(STABILIZERS)) u_load_rates (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .count_valid(count_valid),
  .flit_valid(flit_valid)
);

bind corona_sag top_loads u_load_rates_top (
  .core_clk(core_clk),
  .core_reset_n(core_reset_n),
  .read_pending(u_history.read_pending),
  .read_done(u_history.read_done),
  .read_word(u_history.read_word),
  .core_reset_chain(u_core_reset_sync.chain)
);

`define LOAD_RATES_LANE(lane) \
bind corona_sag lane_loads #(.LANE(lane)) u_load_rates_lane_``lane ( \
  .lane_clock(g_lane[lane].lane_clock), \
  .core_clock(core_clk), \
  .write_ready(g_lane[lane].u_rx_fifo.write_ready), \
  .core_reset_n(core_reset_n), \
  .capture({g_lane[lane].u_rx_capture.rise_data, g_lane[lane].u_rx_capture.rise_frame, \
            g_lane[lane].u_rx_capture.fall_data, g_lane[lane].u_rx_capture.fall_frame, \
            g_lane[lane].u_rx_capture.word}), \
  .entries(g_lane[lane].u_rx_fifo.entries), \
  .write_pointers({g_lane[lane].u_rx_fifo.write_count, g_lane[lane].u_rx_fifo.write_gray}), \
  .write_synchronizers({g_lane[lane].u_rx_fifo.u_write_reset.chain, g_lane[lane].u_rx_fifo.u_write_pointer_hold.chain, \
                        g_lane[lane].u_rx_fifo.u_read_ready_sync.chain, g_lane[lane].u_rx_fifo.u_read_gray_sync.chain}), \
  .read_pointers({g_lane[lane].u_rx_fifo.read_count, g_lane[lane].u_rx_fifo.read_gray, \
                  g_lane[lane].u_rx_fifo.second_beat}), \
  .staging({g_lane[lane].u_rx_fifo.rec_valid, g_lane[lane].u_rx_fifo.rec_data, g_lane[lane].u_rx_fifo.fall_beat}), \
  .read_synchronizers({g_lane[lane].u_rx_fifo.u_rx_reset_sync.chain, g_lane[lane].u_rx_fifo.u_write_ready_sync.chain, \
                       g_lane[lane].u_rx_fifo.u_write_gray_sync.chain, g_lane[lane].u_rx_fifo.read_ready}) \
);

`LOAD_RATES_LANE(0)
`LOAD_RATES_LANE(1)
`LOAD_RATES_LANE(2)
`LOAD_RATES_LANE(3)
`LOAD_RATES_LANE(4)
`LOAD_RATES_LANE(5)
`LOAD_RATES_LANE(6)
`LOAD_RATES_LANE(7)

`undef LOAD_RATES_LANE

bind stabilizer_array stabilizer_array_loads #(.ROWS(ROWS)) u_load_rates (.*);

bind map_lookup map_lookup_loads #(.TONES(TONES)) u_load_rates (.*);

bind round_window round_window_loads #(.COUNT_WIDTH(COUNT_WIDTH)) u_load_rates (.*);

bind event_packer event_packer_loads u_load_rates (
  .*,
  .xoff_chain(u_xoff_sync.chain)
);

bind reg_block reg_block_loads u_load_rates (.*);

bind reg_port reg_port_loads u_load_rates (
  .*,
  .reset_chain(u_reg_reset.chain),
  .acknowledge_chain(u_acknowledge_sync.chain),
  .request_chain(u_request_sync.chain)
);

bind tx_lane tx_lane_loads u_load_rates (.*);

// compiles to nothing where the RTL has no clock gate
bind clock_gate clock_gate_loads u_load_rates (.*);
