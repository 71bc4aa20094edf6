module tx_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        flit_valid,
  input  logic [15:0] flit_half,
  output logic [15:0] data,
  output logic        frame,
  output logic        fclk
);

  logic divider_run;
  logic divider;

  // beat flops follow flit_valid, which is reset at its source
  always_ff @(posedge clock) begin
    frame <= flit_valid;
    data <= flit_valid ? flit_half : 16'h0000;
  end

  // the reset is retimed on the rising edge to keep the half-cycle path into the divider local
  always_ff @(posedge clock) begin
    divider_run <= reset_n;
  end

  always_ff @(negedge clock) begin
    if (!divider_run) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  assign fclk = divider;

endmodule
