// Decision stack that turns the newest-first traceback into oldest-first output streams.
module geode_vit_decisions (
  input  logic       decision_clock,
  input  logic       push,
  input  logic       push_bit,
  input  logic [5:0] tap,
  output logic       oldest_bit,
  output logic       tap_bit
);

  logic [127:0] stack;

  // Each edge of the gated clock either pushes at entry 0 or pops towards entry 0.
  always_ff @(posedge decision_clock) begin
    if (push) stack <= {stack[126:0], push_bit};
    else stack <= {1'b0, stack[127:1]};
  end

  assign oldest_bit = stack[0];
  assign tap_bit = stack[7'(tap)];

endmodule
