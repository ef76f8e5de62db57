// CORDIC rotation of one branch, fourteen iterations in fourteen stages.
module geode_derot_cordic (
  input  logic        clock,
  input  logic [1:0]  quadrant,   // quarter turns, with data_in
  input  logic [31:0] data_in,    // {q, i}
  input  logic [13:0] direction,  // bit k steers stage k, 1 turns counterclockwise
  output logic [31:0] data_out    // {q, i}, K/2 times the rotated sample
);

  localparam int WIDTH = 20;
  localparam int STAGES = 14;

  logic signed [WIDTH-1:0] x [STAGES+1];
  logic signed [WIDTH-1:0] y [STAGES+1];

  function automatic logic signed [WIDTH-1:0] add_subtract(logic signed [WIDTH-1:0] a,
                                                           logic signed [WIDTH-1:0] b,
                                                           logic subtract);
    return a + (b ^ {WIDTH{subtract}}) + WIDTH'(subtract);
  endfunction

  // Two guard bits are dropped and the result halved, which leaves K/2 as the gain.
  function automatic logic [15:0] round_saturate(logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-1:0] rounded;
    rounded = (value + WIDTH'(4)) >>> 3;
    if (rounded > 32767) begin
      return 16'h7FFF;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // QUARTER TURNS
  logic signed [16:0] in_i;
  logic signed [16:0] in_q;

  assign in_i = 17'(signed'(data_in[15:0]));
  assign in_q = 17'(signed'(data_in[31:16]));

  always_ff @(posedge clock) begin
    case (quadrant)
      2'd0: begin
        x[0] <= WIDTH'(in_i) <<< 2;
        y[0] <= WIDTH'(in_q) <<< 2;
      end
      2'd1: begin
        x[0] <= WIDTH'(-in_q) <<< 2;
        y[0] <= WIDTH'(in_i) <<< 2;
      end
      2'd2: begin
        x[0] <= WIDTH'(-in_i) <<< 2;
        y[0] <= WIDTH'(-in_q) <<< 2;
      end
      default: begin
        x[0] <= WIDTH'(in_q) <<< 2;
        y[0] <= WIDTH'(-in_i) <<< 2;
      end
    endcase
  end

  // MICRO-ROTATIONS
  for (genvar k = 0; k < STAGES; k++) begin : stage
    always_ff @(posedge clock) begin
      x[k+1] <= add_subtract(x[k], y[k] >>> k, direction[k]);
      y[k+1] <= add_subtract(y[k], x[k] >>> k, !direction[k]);
    end
  end

  // OUTPUT
  always_ff @(posedge clock) begin
    data_out <= {round_saturate(y[STAGES]), round_saturate(x[STAGES])};
  end

endmodule
