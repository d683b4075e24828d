// Clock multiplexer built from kit cells, since the kit has no clock mux
module komarom_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_select)
  );

  // test_mode is a static mode pin, so exactly one AND term is open and the clock passes without a glitch.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
