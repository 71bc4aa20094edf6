module rx_fifo (
  input  logic        write_clock,
  input  logic        read_clock,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [33:0] write_word,
  output logic        read_running,
  output logic        rec_valid,
  output logic [15:0] rec_data
);

  // verilator lint_off MULTIDRIVEN
  // written word by word, each word behind its own clock gate
  logic [33:0] entries [8];
  // verilator lint_on MULTIDRIVEN
  logic [33:0] entries_copy [8];
  logic [7:0]  entry_enable;

  logic        write_ready;
  logic        write_pointer_run;
  logic        read_ready_rx;
  logic        write_run;
  logic        write_enable;
  logic        full;
  logic [3:0]  write_count;
  logic [3:0]  write_count_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_rx;

  logic        rx_reset_core_n;
  logic        read_reset_n;
  logic        read_ready;
  logic        write_ready_core;
  logic        read_run;
  logic        take_word;
  logic        second_beat;
  logic [16:0] fall_beat;
  logic [33:0] head_word;
  logic [3:0]  read_count;
  logic [3:0]  read_count_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_core;

  // write side reset and ready flag
  // seven stages hold the flag low until the pointer hold below has cleared a pointer left behind by a
  // stopped rx clock, because the read side starts as soon as it sees the flag
  reset_sync #(
    .STAGES (7)
  ) u_write_reset (
    .clock         (write_clock),
    .reset_n_async (core_rst_n & rx_rst_n),
    .reset_n       (write_ready)
  );

  // four-flop pointer hold
  sync_bits #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_write_pointer_hold (
    .clock   (write_clock),
    .reset_n (1'b1),
    .d       (write_ready),
    .q       (write_pointer_run)
  );

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_ready_sync (
    .clock   (write_clock),
    .reset_n (1'b1),
    .d       (read_ready),
    .q       (read_ready_rx)
  );

  sync_bits #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_read_gray_sync (
    .clock   (write_clock),
    .reset_n (1'b1),
    .d       (read_gray),
    .q       (read_gray_rx)
  );

  // write pointer
  assign write_run = write_pointer_run & read_ready_rx;
  assign full = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write_enable = write_run & ~full;
  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge write_clock) begin
    if (!write_run) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ {1'b0, write_count_next[3:1]};
    end
  end

  // fifo words
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      entry_enable[word] = write_enable & (write_count[2:0] == word[2:0]);
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_word
    logic word_clock;

    clock_gate u_entry_gate (
      .clock       (write_clock),
      .enable      (entry_enable[word]),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      entries[word] <= write_word;
    end
  end

  // read side reset and ready flag
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rx_reset_sync (
    .clock   (read_clock),
    .reset_n (1'b1),
    .d       (rx_rst_n),
    .q       (rx_reset_core_n)
  );

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_ready_sync (
    .clock   (read_clock),
    .reset_n (1'b1),
    .d       (write_ready),
    .q       (write_ready_core)
  );

  sync_bits #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_write_gray_sync (
    .clock   (read_clock),
    .reset_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_core)
  );

  assign read_reset_n = core_reset_n & rx_reset_core_n;
  assign read_run = read_reset_n & write_ready_core;
  assign read_running = read_run;

  always_ff @(posedge read_clock) begin
    read_ready <= read_reset_n;
  end

  // read pointer, one word every two cycles
  assign take_word = read_run & ~second_beat & (read_gray != write_gray_core);
  assign read_count_next = read_count + 4'd1;
  // read through a copy of the whole array, because an array read by index is taken for a memory, which may
  // have only one write clock
  assign entries_copy = entries;
  assign head_word = entries_copy[read_count[2:0]];

  always_ff @(posedge read_clock) begin
    if (!read_run) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      second_beat <= 1'b0;
    end else begin
      second_beat <= take_word;
      if (take_word) begin
        read_count <= read_count_next;
        read_gray <= read_count_next ^ {1'b0, read_count_next[3:1]};
      end
    end
  end

  // rising beat first, falling beat next cycle
  always_ff @(posedge read_clock) begin
    if (!read_run) begin
      rec_valid <= 1'b0;
    end else if (take_word) begin
      rec_valid <= head_word[33];
    end else begin
      rec_valid <= second_beat & fall_beat[16];
    end
  end

  always_ff @(posedge read_clock) begin
    if (take_word) begin
      rec_data <= head_word[32:17];
      fall_beat <= head_word[16:0];
    end else if (second_beat) begin
      rec_data <= fall_beat[15:0];
    end
  end

endmodule
