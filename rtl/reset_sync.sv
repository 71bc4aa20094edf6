module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  assign reset_n = chain[STAGES-1];

endmodule
