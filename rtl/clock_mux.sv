module clock_mux (
  input  logic clock_func,
  input  logic clock_test,
  input  logic select_test,
  output logic clock_out
);

  logic select_func;

  // kit cells, so that a constant select blocks the other clock in timing
  INVx1_ASAP7_75t_R u_select (
    .A(select_test),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(select_test),
    .A2(clock_test),
    .B1(select_func),
    .B2(clock_func),
    .Y(clock_out)
  );

endmodule
