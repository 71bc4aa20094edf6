module rx_capture (
  input  logic        clock,
  input  logic [15:0] data,
  input  logic        frame,
  output logic [33:0] word
);

  logic [15:0] rise_data;
  logic        rise_frame;
  logic [15:0] fall_data;
  logic        fall_frame;

  always_ff @(posedge clock) begin
    rise_data <= data;
    rise_frame <= frame;
  end

  always_ff @(negedge clock) begin
    fall_data <= data;
    fall_frame <= frame;
  end

  always_ff @(posedge clock) begin
    word <= {rise_frame, rise_data, fall_frame, fall_data};
  end

endmodule
