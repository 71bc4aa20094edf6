module map_lookup #(
  parameter int STABILIZERS = 768
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] rec_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        lane_enable,
  input  logic [1:0]  type_enable,
  input  logic [4:0]  round_tag,
  input  logic [1:0]  slot_open,
  input  logic [1:0]  slot_lane_enable,
  input  logic [1:0]  slot_clear,
  input  logic        map_valid,
  input  logic        map_write,
  input  logic [5:0]  map_address,
  input  logic [27:0] map_wdata,
  output logic [27:0] map_rdata,
  output logic        map_done,
  output logic        count_valid,
  output logic        count_slot,
  output logic [2:0]  count_feedline,
  output logic        count_error,
  output logic        far_valid,
  output logic [4:0]  far_tag,
  output logic        drop_parity,
  output logic        drop_stray,
  output logic        drop_overrun,
  output logic        drop_next,
  output logic        drop_late,
  output logic        drop_duplicate,
  output logic        write_valid,
  output logic        write_slot,
  output logic [9:0]  write_index,
  output logic [1:0]  write_code
);

  localparam int TONES = STABILIZERS / 64;

  logic [2:0]       feedline;
  logic [3:0]       tone;
  logic [4:0]       tag;
  logic [1:0]       state;
  logic             slot;
  logic [4:0]       distance;
  logic             near;
  logic             behind;
  logic             parity_error;
  logic             tone_stray;
  logic             lane_active;
  logic [TONES-1:0] tone_select;
  logic             received;
  logic             parity_drop;
  logic             stray_drop;
  logic             overrun_drop;
  logic             late_drop;
  logic             duplicate_drop;
  logic             counted;

  // verilator lint_off MULTIDRIVEN
  // written feedline by feedline, each behind its own clock gate
  logic [TONES-1:0] tone_map [2][8];
  // verilator lint_on MULTIDRIVEN
  logic [TONES-1:0] tone_map_copy [2][8];
  logic [TONES-1:0] tone_map_next [2][8];
  logic [7:0]       tone_map_enable [2];

  logic [2:0]       run_length;
  logic             run_continues;

  logic             lookup_odd;
  logic [1:0]       lookup_code;
  logic             sram_enable;
  logic [5:0]       sram_address;
  logic [27:0]      sram_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0]      entry;
  // verilator lint_on UNUSEDSIGNAL
  logic             entry_usable;
  logic             map_pending;
  logic             map_read_clock;

  // record fields
  assign feedline = rec_data[15:13];
  assign tone = rec_data[12:9];
  assign tag = rec_data[8:4];
  assign state = rec_data[3:2];
  assign parity_error = ^rec_data[15:1];

  // tag distance from T
  assign distance = tag - round_tag;
  assign near = distance[4:1] == 4'd0;
  assign behind = distance[4] & (distance[3:0] != 4'd0);
  assign slot = tag[0];

  assign tone_stray = 5'(tone) >= 5'(TONES);
  assign lane_active = lane_enable & ~(near & ~slot_lane_enable[slot]);

  // received-tone lookup
  always_comb begin
    for (int index = 0; index < TONES; index++) begin
      tone_select[index] = tone == 4'(index);
    end
  end

  // the maps are read through a copy of the whole array, because an array read by index is taken for a
  // memory, which may have only one write clock. A slot cleared in this cycle still shows the old round's
  // tones, so they are masked here.
  assign tone_map_copy = tone_map;
  assign received = |(tone_map_copy[slot][feedline] & tone_select) & ~slot_clear[slot];

  // window check, first row that applies
  always_comb begin
    parity_drop = 1'b0;
    stray_drop = 1'b0;
    overrun_drop = 1'b0;
    late_drop = 1'b0;
    duplicate_drop = 1'b0;
    counted = 1'b0;
    if (rec_valid & lane_active) begin
      if (parity_error) begin
        parity_drop = 1'b1;
      end else if (tone_stray | behind) begin
        stray_drop = 1'b1;
      end else if (!near) begin
        overrun_drop = 1'b1;
      end else if (!slot_open[slot]) begin
        late_drop = 1'b1;
      end else if (received) begin
        duplicate_drop = 1'b1;
      end else begin
        counted = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_valid <= 1'b0;
      drop_parity <= 1'b0;
      drop_stray <= 1'b0;
      drop_overrun <= 1'b0;
      drop_next <= 1'b0;
      drop_late <= 1'b0;
      drop_duplicate <= 1'b0;
    end else begin
      count_valid <= counted;
      drop_parity <= parity_drop;
      drop_stray <= stray_drop;
      drop_overrun <= overrun_drop;
      drop_next <= overrun_drop & (distance == 5'd2);
      drop_late <= late_drop;
      drop_duplicate <= duplicate_drop;
    end
  end

  always_ff @(posedge clock) begin
    count_slot <= slot;
    count_feedline <= feedline;
    count_error <= state == 2'd3;
  end

  // received-tone maps
  // the maps have no reset of their own because round_window holds slot_clear high during core reset.
  // a map opens for every record of its slot and feedline, counted or not, because the count decision
  // is too deep to reach a clock gate in time. only a counted record then sets its tone.
  always_comb begin
    for (int map_slot = 0; map_slot < 2; map_slot++) begin
      for (int line = 0; line < 8; line++) begin
        tone_map_enable[map_slot][line] = slot_clear[map_slot] | (rec_valid & (slot == map_slot[0]) & (feedline == line[2:0]));
        tone_map_next[map_slot][line] = slot_clear[map_slot] ? '0 : tone_map_copy[map_slot][line];
        if (counted && slot == map_slot[0] && feedline == line[2:0]) begin
          tone_map_next[map_slot][line] = tone_map_next[map_slot][line] | tone_select;
        end
      end
    end
  end

  for (genvar map_slot = 0; map_slot < 2; map_slot++) begin : g_map_slot
    for (genvar line = 0; line < 8; line++) begin : g_line
      logic map_clock;

      clock_gate u_tone_map_gate (
        .clock       (clock),
        .enable      (tone_map_enable[map_slot][line]),
        .test_enable (scan_en),
        .gated_clock (map_clock)
      );

      always_ff @(posedge map_clock) begin
        tone_map[map_slot][line] <= tone_map_next[map_slot][line];
      end
    end
  end

  // far tag runs
  assign run_continues = overrun_drop & (tag == far_tag) & (run_length != 3'd0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      run_length <= 3'd0;
    end else if (rec_valid) begin
      if (!overrun_drop) begin
        run_length <= 3'd0;
      end else if (!run_continues) begin
        run_length <= 3'd1;
      end else if (run_length != 3'd4) begin
        run_length <= run_length + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (overrun_drop) begin
      far_tag <= tag;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= run_continues & (run_length >= 3'd3);
    end
  end

  // map sram, register access has priority
  assign sram_enable = map_valid | (rec_valid & lane_enable);
  assign sram_address = map_valid ? map_address : {feedline, tone[3:1]};

  map_sram u_map_sram (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (map_valid & map_write),
    .address    (sram_address),
    .write_data (map_wdata),
    .read_data  (sram_data)
  );

  // lookup stage, the count registers hold the record
  always_ff @(posedge clock) begin
    lookup_odd <= tone[0];
    lookup_code <= {state != 2'd0, ~state[1]};
  end

  assign entry = lookup_odd ? sram_data[27:14] : sram_data[13:0];
  assign entry_usable = entry[11] & ({1'b0, entry[9:0]} < 11'(STABILIZERS)) & type_enable[entry[10]];

  // A record checked just before its slot was cleared belongs to a round that has gone, so it is not written.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= count_valid & ~count_error & entry_usable & ~slot_clear[count_slot];
    end
  end

  always_ff @(posedge clock) begin
    write_slot <= count_slot;
    write_index <= entry[9:0];
    write_code <= lookup_code;
  end

  // register access
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      map_pending <= 1'b0;
      map_done <= 1'b0;
    end else begin
      map_pending <= map_valid;
      map_done <= map_pending;
    end
  end

  clock_gate u_map_read_gate (
    .clock       (clock),
    .enable      (map_pending),
    .test_enable (scan_en),
    .gated_clock (map_read_clock)
  );

  always_ff @(posedge map_read_clock) begin
    map_rdata <= sram_data;
  end

endmodule
