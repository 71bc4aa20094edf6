// stands in for the kit's clock gate cell in the mutant proofs, which read no kit library.
// it is modelled as the cell is built, a latch open while CLK is low and an AND, and the proofs run in
// multiclock mode with the clock a free input, so nothing is assumed about the clock or the enable timing.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
