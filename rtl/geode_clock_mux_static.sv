// Static clock select between a functional clock and a test clock.
module geode_clock_mux_static (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock_out
);

  sg13g2_mux2_1 mux (.A0(functional_clock), .A1(test_clock), .S(test_mode), .X(clock_out));

endmodule
