// Single-port 256x32 SRAM with a registered read port.
module geode_sram_256x32 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] memory_out;

  // The bit mask is held high and the BIST port tied off; A_DLY is 1 as the datasheet asks.
  RM_IHPSG13_1P_256x32_c2_bm_bist memory (
    .A_CLK(clock),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(memory_out),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // The output register sits at the macro pins, with no logic in between.
  always_ff @(posedge clock) begin
    read_data <= memory_out;
  end

endmodule
