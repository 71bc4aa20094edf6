module stabilizer_array #(
  parameter int STABILIZERS = 768
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  write_valid,
  input  logic [7:0]  write_slot,
  input  logic [79:0] write_index,
  input  logic [15:0] write_code,
  input  logic        read_valid,
  input  logic        read_slot,
  input  logic [4:0]  read_row,
  output logic [31:0] row_event,
  output logic [31:0] row_leak
);

  localparam int ROWS = STABILIZERS / 32;

  logic [7:0]  row_select [2][ROWS];
  logic [7:0]  column_low [32];
  logic [7:0]  column_high [32];
  // verilator lint_off MULTIDRIVEN
  // written row by row, each row behind its own clock gate
  logic [1:0]  slot_entry [2][ROWS][32];
  logic [31:0] previous_outcome [ROWS];
  // verilator lint_on MULTIDRIVEN
  logic [1:0]  slot_entry_copy [2][ROWS][32];
  logic [31:0] previous_outcome_copy [ROWS];
  logic [1:0]  slot_entry_next [2][ROWS][32];
  logic [1:0]  scatter_code [2][ROWS][32];
  logic [31:0] previous_outcome_next [ROWS];
  logic [ROWS-1:0] read_hit;
  logic [ROWS-1:0] row_clear [2];
  logic [ROWS-1:0] entry_enable [2];
  logic [ROWS-1:0] outcome_enable;
  logic        read_clock;
  logic [1:0]  read_entry [32];
  logic [31:0] read_previous;

  // row selects per slot and lane
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int lane = 0; lane < 8; lane++) begin
          row_select[slot][row][lane] = write_valid[lane] & (write_slot[lane] == slot[0]) & (write_index[10*lane+5 +: 5] == row[4:0]);
        end
      end
    end
  end

  // column selects with the code folded in
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      for (int lane = 0; lane < 8; lane++) begin
        column_low[column][lane] = (write_index[10*lane +: 5] == column[4:0]) & write_code[2*lane];
        column_high[column][lane] = (write_index[10*lane +: 5] == column[4:0]) & write_code[2*lane+1];
      end
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      read_hit[row] = read_valid & (read_row == row[4:0]);
    end
  end

  // scatter
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < 32; column++) begin
          scatter_code[slot][row][column][0] = |(row_select[slot][row] & column_low[column]);
          scatter_code[slot][row][column][1] = |(row_select[slot][row] & column_high[column]);
        end
      end
    end
  end

  // array reads
  // every read goes through a copy of the whole array. an array read by index is taken for a memory
  // when the RTL is read, and a memory may have only one write clock.
  assign slot_entry_copy = slot_entry;
  assign previous_outcome_copy = previous_outcome;

  // row enables
  // a row opens for a write into any of its columns, for the packer's read and clear, and in reset
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < ROWS; row++) begin
        row_clear[slot][row] = read_hit[row] & (read_slot == slot[0]);
        entry_enable[slot][row] = ~reset_n | (|row_select[slot][row]) | row_clear[slot][row];
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      outcome_enable[row] = ~reset_n | read_hit[row];
    end
  end

  // write and clear within an open row
  // a written code is never 00, so the OR of its two bits doubles as the column's write select
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < 32; column++) begin
          if (scatter_code[slot][row][column] != 2'b00) begin
            slot_entry_next[slot][row][column] = scatter_code[slot][row][column];
          end else if (row_clear[slot][row]) begin
            slot_entry_next[slot][row][column] = 2'b00;
          end else begin
            slot_entry_next[slot][row][column] = slot_entry_copy[slot][row][column];
          end
        end
      end
    end
  end

  // previous outcome from codes 01 and 11 of the row being read
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 32; column++) begin
        if (slot_entry_copy[read_slot][row][column][0]) begin
          previous_outcome_next[row][column] = slot_entry_copy[read_slot][row][column][1];
        end else begin
          previous_outcome_next[row][column] = previous_outcome_copy[row][column];
        end
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic outcome_clock;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic entry_clock;

      clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (entry_enable[slot][row]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (!reset_n) begin
          slot_entry[slot][row] <= '{default: 2'b00};
        end else begin
          slot_entry[slot][row] <= slot_entry_next[slot][row];
        end
      end
    end

    clock_gate u_outcome_gate (
      .clock       (clock),
      .enable      (outcome_enable[row]),
      .test_enable (scan_en),
      .gated_clock (outcome_clock)
    );

    always_ff @(posedge outcome_clock) begin
      if (!reset_n) begin
        previous_outcome[row] <= 32'd0;
      end else begin
        previous_outcome[row] <= previous_outcome_next[row];
      end
    end
  end

  // row read
  // a select over the rows that exist, because read_row can name rows past the array below 1,024
  always_comb begin
    read_entry = '{default: 2'b00};
    read_previous = 32'd0;
    for (int row = 0; row < ROWS; row++) begin
      if (read_row == row[4:0]) begin
        read_entry = slot_entry_copy[read_slot][row];
        read_previous = previous_outcome_copy[row];
      end
    end
  end

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    for (int column = 0; column < 32; column++) begin
      row_event[column] <= read_entry[column][0] & (read_entry[column][1] ^ read_previous[column]);
      row_leak[column] <= read_entry[column][1] & ~read_entry[column][0];
    end
  end

endmodule
