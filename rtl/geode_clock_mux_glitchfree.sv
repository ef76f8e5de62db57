// Glitch-free two-leg clock mux built from kit cells with falling-edge synchronizers.
module geode_clock_mux_glitchfree (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  input  logic reset_n,
  output logic clock_out,
  output logic active1
);

  logic clock0_inverted;
  logic clock1_inverted;
  logic request0_disable;
  logic request1_enable;
  logic disable0_stage0;
  logic disable0_stage1;
  logic enable0;
  logic enable1_stage0;
  logic enable1;
  logic gated0_n;
  logic gated1_n;

  // LEG 0
  // Leg 0 holds its disable state, so that a reset leaves leg 0 running.
  sg13g2_inv_1 leg0_clock_inverter (.A(clock0), .Y(clock0_inverted));
  sg13g2_or2_1 leg0_request (.A(select), .B(enable1), .X(request0_disable));
  sg13g2_dfrbp_1 leg0_sync0 (.CLK(clock0_inverted), .D(request0_disable), .RESET_B(reset_n), .Q(disable0_stage0), .Q_N());
  sg13g2_dfrbp_1 leg0_sync1 (.CLK(clock0_inverted), .D(disable0_stage0), .RESET_B(reset_n), .Q(disable0_stage1), .Q_N(enable0));
  sg13g2_nand2_2 leg0_gate (.A(clock0), .B(enable0), .Y(gated0_n));

  // LEG 1
  sg13g2_inv_1 leg1_clock_inverter (.A(clock1), .Y(clock1_inverted));
  sg13g2_and2_1 leg1_request (.A(select), .B(disable0_stage1), .X(request1_enable));
  sg13g2_dfrbpq_1 leg1_sync0 (.CLK(clock1_inverted), .D(request1_enable), .RESET_B(reset_n), .Q(enable1_stage0));
  sg13g2_dfrbpq_1 leg1_sync1 (.CLK(clock1_inverted), .D(enable1_stage0), .RESET_B(reset_n), .Q(enable1));
  sg13g2_nand2_2 leg1_gate (.A(clock1), .B(enable1), .Y(gated1_n));

  // OUTPUT
  // The legs and the merge are NAND gates, which save the inverting stage inside each AND and OR cell.
  sg13g2_nand2_2 merge (.A(gated0_n), .B(gated1_n), .Y(clock_out));

  assign active1 = enable1;

endmodule
