// Two-flop synchronizer for one bit.
module geode_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= data_in;
      stage1 <= stage0;
    end
  end

  assign data_out = stage1;

endmodule
