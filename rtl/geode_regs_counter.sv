// Saturating 16-bit event counter, cleared by a write.
module geode_regs_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        count,
  input  logic        clear,
  output logic [15:0] value
);

  // A count in the cycle of the clear is kept, so the counter reads 1 afterwards.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      value <= 16'd0;
    end else if (clear) begin
      value <= {15'd0, count};
    end else if (count && (value != 16'hFFFF)) begin
      value <= value + 16'd1;
    end
  end

endmodule
