// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module geode_reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // Scan controls the reset directly from the pin.
  assign reset_out_n = test_mode ? reset_in_n : stage1;

endmodule
