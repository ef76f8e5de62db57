// Saturating 16-bit event counter, cleared by a write.
module geode_regs_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [16:0] amount,
  input  logic        clear,
  output logic [15:0] value
);

  logic [17:0] sum;
  logic [15:0] amount_saturated;

  assign sum = {2'd0, value} + {1'b0, amount};
  assign amount_saturated = (amount > 17'h0FFFF) ? 16'hFFFF : amount[15:0];

  // A count in the cycle of the clear is kept, so the counter reads 1 afterwards.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      value <= 16'd0;
    end else if (clear) begin
      value <= amount_saturated;
    end else if (amount != 17'd0) begin
      value <= (sum > 18'h0FFFF) ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
