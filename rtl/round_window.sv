module round_window #(
  parameter int STABILIZERS = 768
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  lane_enable,
  input  logic [7:0]  timeout,
  input  logic [7:0]  skew_timeout,
  input  logic [7:0]  count_valid,
  input  logic [7:0]  count_slot,
  input  logic [23:0] count_feedline,
  input  logic [7:0]  count_error,
  input  logic [7:0]  drop_next,
  input  logic [7:0]  lane_running,
  input  logic [7:0]  far_valid,
  input  logic [39:0] far_tag,
  input  logic        round_write,
  input  logic [23:0] round_wdata,
  output logic        round_refused,
  output logic [23:0] round_count,
  output logic [4:0]  round_tag,
  output logic [1:0]  slot_open,
  output logic [15:0] slot_lane_enable,
  output logic [1:0]  slot_clear,
  output logic        close_valid,
  output logic        close_slot,
  output logic [23:0] close_count,
  output logic [63:0] close_mask,
  input  logic        send_start,
  input  logic        send_done
);

  localparam int TONES = STABILIZERS / 64;
  localparam int COUNT_WIDTH = $clog2(TONES + 1);

  typedef enum logic [2:0] {
    PHASE_OPEN,
    PHASE_STOPPED,
    PHASE_COUNTED,
    PHASE_CLOSED,
    PHASE_SENDING
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // verilator lint_off MULTIDRIVEN
  // written slot by slot, each slot behind its own clock gate
  logic [COUNT_WIDTH-1:0] feedline_count [2][64];
  logic [63:0]            feedline_error [2];
  // verilator lint_on MULTIDRIVEN
  logic [COUNT_WIDTH-1:0] feedline_count_copy [2][64];
  logic [63:0]            feedline_error_copy [2];
  logic [1:0]             count_enable;
  logic [7:0]             lane_copy [2];
  logic [1:0]             started;
  logic [7:0]             moved [2];
  logic [1:0]             filled;
  logic [7:0]             age [2];

  logic [63:0]            increment [2];
  logic [63:0]            error_set [2];
  logic [1:0]             slot_counts;
  logic [7:0]             lane_counts [2];
  logic                   far_start;
  logic [7:0]             enabled [2];
  logic [63:0]            missing [2];
  logic [1:0]             complete;

  logic                   this_slot;
  logic                   next_slot;
  logic                   count_close;
  logic                   lane_close;
  logic                   next_dropped;
  logic                   late_open;
  logic                   left;
  logic                   lane_restart;
  logic                   lanes_down;
  logic                   timer_close;
  logic                   write_allowed;
  logic                   jump;
  logic                   skip;
  logic                   leaving;
  logic [4:0]             jump_distance;
  logic [4:0]             far_distance [8];
  logic [14:0]            ahead;
  logic [14:0]            ahead_top;
  logic [14:0]            ahead_incoming;
  logic [14:0]            ahead_merged;
  logic [14:0]            ahead_next;
  logic [23:0]            round_count_next;
  logic [1:0]             clear;
  logic                   mask_load;

  assign this_slot = round_count[0];
  assign next_slot = ~round_count[0];

  // counted records
  // A count that arrives with slot_clear comes from a record checked before the clear, so it is dropped.
  always_comb begin
    slot_counts = 2'b00;
    for (int slot = 0; slot < 2; slot++) begin
      for (int line = 0; line < 64; line++) begin
        increment[slot][line] = count_valid[line / 8] & ~slot_clear[slot] & (count_slot[line / 8] == slot[0]) & (count_feedline[3 * (line / 8) +: 3] == 3'(line % 8));
        error_set[slot][line] = increment[slot][line] & count_error[line / 8];
      end
      slot_counts[slot] = |increment[slot];
      for (int lane = 0; lane < 8; lane++) begin
        lane_counts[slot][lane] = |increment[slot][8 * lane +: 8];
      end
    end
  end

  // completion and mask
  // read through copies of the whole arrays, because an array read by index is taken for a memory, which may
  // have only one write clock
  assign feedline_count_copy = feedline_count;
  assign feedline_error_copy = feedline_error;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      enabled[slot] = lane_copy[slot] & lane_enable;
      for (int line = 0; line < 64; line++) begin
        missing[slot][line] = (feedline_count_copy[slot][line] != COUNT_WIDTH'(TONES)) | feedline_error_copy[slot][line] | ~enabled[slot][line / 8];
      end
      complete[slot] = started[slot];
      for (int line = 0; line < 64; line++) begin
        complete[slot] = complete[slot] & ((feedline_count_copy[slot][line] == COUNT_WIDTH'(TONES)) | ~enabled[slot][line / 8]);
      end
    end
  end

  assign count_close = complete[this_slot];

  // After records of T+1 were lost, in a lane FIFO reset or because its slot opened late, T closes once
  // every running lane of T has moved on to T+1. The skew timer would start late and the loss would repeat.
  // A lane whose FIFO read side is held sends nothing, so it is left out rather than block the close.
  // While every enabled lane is in reset no record of T can arrive, so T closes at once.
  assign lane_close = (late_open & started[next_slot] & ((enabled[this_slot] & lane_running & ~moved[next_slot]) == 8'd0)) |
                      (lanes_down & started[this_slot]);
  assign timer_close = (started[this_slot] & (age[this_slot] >= timeout)) | (started[next_slot] & (age[next_slot] >= skew_timeout)) | lane_close;

  // newest far tag
  // Held as a thermometer of its distance ahead of T (bit k for a distance of k + 2 or more), so
  // the furthest of several tags is a plain OR and an advance of T is a shift.
  always_comb begin
    ahead_incoming = '0;
    for (int lane = 0; lane < 8; lane++) begin
      far_distance[lane] = far_tag[5 * lane +: 5] - round_count[4:0];
      for (int step = 0; step < 15; step++) begin
        ahead_incoming[step] = ahead_incoming[step] | (far_valid[lane] & (far_distance[lane] >= 5'(step + 2)) & (far_distance[lane] <= 5'd16));
      end
    end
  end

  assign ahead_merged = ahead | ahead_incoming;

  // A tag believed against an older T may no longer be ahead, so only tags still 2 to 16 ahead start timers.
  assign far_start = ahead_incoming[0];

  assign ahead_top = ahead & ~(ahead >> 1);

  always_comb begin
    jump_distance = '0;
    for (int step = 0; step < 15; step++) begin
      jump_distance = jump_distance | (ahead_top[step] ? 5'(step + 2) : 5'd0);
    end
  end

  assign jump = ahead[0] & ~filled[next_slot] & ~slot_counts[next_slot];
  assign skip = ~filled[this_slot] & ~slot_counts[this_slot] & (ahead[0] | filled[next_slot]);
  // A slot that holds records keeps them in the array, so a round write waits until both have left.
  assign write_allowed = (lane_enable == 8'd0) & (phase == PHASE_OPEN) & ~filled[0] & ~filled[1];

  // round phase
  // A close by timer stops acceptance first and takes the mask two cycles later, once the records
  // already past the window check have reached the counters.
  // An open round that has counted nothing leaves without being sent once a far tag is held or T+1 has
  // counted a record, so the time of a departure is never spent on an empty round.
  always_comb begin
    phase_next = phase;
    round_count_next = round_count;
    ahead_next = ahead_merged;
    clear = 2'b00;
    mask_load = 1'b0;
    leaving = 1'b0;
    if (phase == PHASE_OPEN) begin
      if (skip) begin
        leaving = 1'b1;
      end else if (count_close) begin
        phase_next = PHASE_CLOSED;
        mask_load = 1'b1;
      end else if (timer_close) begin
        phase_next = PHASE_STOPPED;
      end
    end else if (phase == PHASE_STOPPED) begin
      phase_next = PHASE_COUNTED;
    end else if (phase == PHASE_COUNTED) begin
      phase_next = PHASE_CLOSED;
      mask_load = 1'b1;
    end else if (phase == PHASE_CLOSED) begin
      if (send_start) begin
        phase_next = PHASE_SENDING;
      end
    end else if (send_done) begin
      leaving = 1'b1;
    end
    if (leaving) begin
      phase_next = PHASE_OPEN;
      clear[this_slot] = 1'b1;
      if (jump) begin
        clear[next_slot] = 1'b1;
        round_count_next = round_count + 24'(jump_distance);
        ahead_next = '0;
      end else begin
        round_count_next = round_count + 24'd1;
        ahead_next = ahead_merged >> 1;
      end
    end
    if (round_write && write_allowed) begin
      phase_next = PHASE_OPEN;
      round_count_next = round_wdata;
      ahead_next = '0;
      clear = 2'b11;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= PHASE_OPEN;
      round_count <= 24'd0;
      ahead <= '0;
      close_valid <= 1'b0;
      slot_open <= 2'b11;
      slot_clear <= 2'b11;
      round_refused <= 1'b0;
    end else begin
      phase <= phase_next;
      round_count <= round_count_next;
      ahead <= ahead_next;
      close_valid <= phase_next == PHASE_CLOSED;
      slot_open <= round_count_next[0] ? {phase_next == PHASE_OPEN, 1'b1} : {1'b1, phase_next == PHASE_OPEN};
      slot_clear <= clear;
      round_refused <= round_write & ~write_allowed;
    end
  end

  // records of T+2 dropped while T is closed or sent, records lost in a lane FIFO reset, or a skipped round
  // After a jump the dropped records belong to the new T or a round skipped, so they do not count.
  assign lane_restart = (lane_enable & ~lane_running) != 8'd0;
  assign lanes_down = (lane_enable != 8'd0) & ((lane_enable & lane_running) == 8'd0);

  always_ff @(posedge clock) begin
    if (!reset_n || (round_write && write_allowed)) begin
      next_dropped <= 1'b0;
      late_open <= 1'b0;
      left <= 1'b0;
    end else begin
      left <= clear[this_slot] & ~jump;
      if (clear[this_slot]) begin
        next_dropped <= 1'b0;
        late_open <= (~jump & (next_dropped | (|drop_next))) | lane_restart | (phase == PHASE_OPEN);
      end else begin
        next_dropped <= next_dropped | ((phase != PHASE_OPEN) & (|drop_next));
        late_open <= late_open | (left & (|drop_next)) | lane_restart;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (mask_load) begin
      close_mask <= missing[this_slot];
    end
  end

  // feedline counters and error bits
  // the clear of a slot is the leave decision, which is too deep for a clock gate, so the gate opens on the
  // registers that every clear implies: a ROUND write, send_done, or an empty slot while a far tag is held
  // or the other slot has counted a record. It also opens for every count of the slot.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      count_enable[slot] = ~reset_n | round_write | send_done | (~filled[slot] & (ahead[0] | filled[~slot[0]]));
      for (int lane = 0; lane < 8; lane++) begin
        count_enable[slot] = count_enable[slot] | (count_valid[lane] & (count_slot[lane] == slot[0]));
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic count_clock;

    clock_gate u_count_gate (
      .clock       (clock),
      .enable      (count_enable[slot]),
      .test_enable (scan_en),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!reset_n || clear[slot]) begin
        for (int line = 0; line < 64; line++) begin
          feedline_count[slot][line] <= '0;
        end
        feedline_error[slot] <= '0;
      end else begin
        for (int line = 0; line < 64; line++) begin
          feedline_count[slot][line] <= feedline_count_copy[slot][line] + COUNT_WIDTH'(increment[slot][line]);
        end
        feedline_error[slot] <= feedline_error_copy[slot] | error_set[slot];
      end
    end
  end

  // slot state
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!reset_n || clear[slot]) begin
        moved[slot] <= '0;
        started[slot] <= 1'b0;
        filled[slot] <= 1'b0;
        age[slot] <= 8'd0;
      end else begin
        moved[slot] <= moved[slot] | lane_counts[slot];
        started[slot] <= started[slot] | slot_counts[slot] | far_start;
        filled[slot] <= filled[slot] | slot_counts[slot];
        if (started[slot] && age[slot] != 8'd255) begin
          age[slot] <= age[slot] + 8'd1;
        end
      end
    end
  end

  // A slot takes the lane enables until its first counted record, then only loses lanes.
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!reset_n) begin
        lane_copy[slot] <= 8'd0;
      end else if (clear[slot] || !filled[slot]) begin
        lane_copy[slot] <= lane_enable;
      end else begin
        lane_copy[slot] <= lane_copy[slot] & lane_enable;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      slot_lane_enable[2 * lane] = lane_copy[0][lane];
      slot_lane_enable[2 * lane + 1] = lane_copy[1][lane];
    end
  end

  assign round_tag = round_count[4:0];
  assign close_slot = round_count[0];
  assign close_count = round_count;

endmodule
