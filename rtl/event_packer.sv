module event_packer #(
  parameter int STABILIZERS = 768
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         xoff,
  input  logic         close_valid,
  input  logic         close_slot,
  input  logic [23:0]  close_count,
  input  logic [63:0]  close_mask,
  output logic         send_start,
  output logic         send_done,
  output logic         read_valid,
  output logic         read_slot,
  output logic [4:0]   read_row,
  input  logic [31:0]  row_event,
  input  logic [31:0]  row_leak,
  output logic         flit_valid,
  output logic [31:0]  flit,
  output logic         hist_write,
  output logic         hist_sram,
  output logic [7:0]   hist_addr,
  output logic [127:0] hist_data
);

  localparam int LAST_FLIT = STABILIZERS / 16 + 2;
  localparam logic [4:0] LAST_ROW = 5'(STABILIZERS / 32 - 1);

  logic         pause;
  logic [6:0]   flit_number;
  logic [5:0]   payload_index;
  logic         payload;
  logic         start;
  logic         load;
  logic         read_next;
  logic [31:0]  flit_next;
  logic         flit_clock;
  logic         upper_load;
  logic         upper_clock;
  logic [31:0]  upper_half;
  logic         history_load;
  logic         history_clock;
  logic [95:0]  history_buffer;
  logic [4:0]   round_tag;

  sync_bits #(
    .WIDTH(1),
    .STAGES(2)
  ) u_xoff_sync (
    .clock(clock),
    .reset_n(reset_n),
    .d(xoff),
    .q(pause)
  );

  // flit sequence
  assign payload = flit_number > 7'd2;
  assign payload_index = 6'(flit_number - 7'd3);
  assign start = ~pause & close_valid & (flit_number == 7'd0);
  assign load = ~pause & (close_valid | (flit_number != 7'd0));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flit_number <= 7'd0;
    end else if (load) begin
      if (flit_number == 7'(LAST_FLIT)) begin
        flit_number <= 7'd0;
      end else begin
        flit_number <= flit_number + 7'd1;
      end
    end
  end

  always_comb begin
    case (flit_number)
      7'd0: flit_next = {8'hA5, close_count};
      7'd1: flit_next = close_mask[31:0];
      7'd2: flit_next = close_mask[63:32];
      default: flit_next = payload_index[0] ? upper_half : {row_leak[15:0], row_event[15:0]};
    endcase
  end

  clock_gate u_flit_gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit <= flit_next;
  end

  // row reads
  // row r + 1 is read as the lower half of row r is loaded, and row 0 with header 0. the upper
  // half of row r is kept aside, so an xoff pause between the two halves loses nothing
  assign read_next = load & payload & ~payload_index[0] & (read_row != LAST_ROW);

  always_ff @(posedge clock) begin
    if (start) begin
      read_slot <= close_slot;
      read_row <= 5'd0;
      round_tag <= close_count[4:0];
    end else if (read_next) begin
      read_row <= read_row + 5'd1;
    end
  end

  assign upper_load = load & payload & ~payload_index[0];

  clock_gate u_upper_gate (
    .clock       (clock),
    .enable      (upper_load),
    .test_enable (scan_en),
    .gated_clock (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper_half <= {row_leak[31:16], row_event[31:16]};
  end

  // history words
  assign history_load = load & payload & (payload_index[1:0] != 2'b11);

  clock_gate u_history_gate (
    .clock       (clock),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history_buffer <= {flit_next, history_buffer[95:32]};
  end

  always_ff @(posedge clock) begin
    if (load & payload & (payload_index[1:0] == 2'b11)) begin
      hist_sram <= round_tag[4];
      hist_addr <= {round_tag[3:0], payload_index[5:2]};
    end
  end

  assign hist_data = {flit, history_buffer};

  // handshakes and strobes
  // send_done rises with the read of the last row, whose clear lands on the same edge as the
  // window's update, to give the window one more cycle to close the next round without a gap
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flit_valid <= 1'b0;
      send_start <= 1'b0;
      send_done <= 1'b0;
      read_valid <= 1'b0;
      hist_write <= 1'b0;
    end else begin
      flit_valid <= load;
      send_start <= start;
      send_done <= read_next & (read_row == LAST_ROW - 5'd1);
      read_valid <= start | read_next;
      hist_write <= load & payload & (payload_index[1:0] == 2'b11);
    end
  end

endmodule
