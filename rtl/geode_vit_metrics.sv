// Path metric shift array and add-compare-select units of the Viterbi decoder.
module geode_vit_metrics #(
  parameter int ACS_UNITS = 8,
  localparam int GROUPS = 64 / ACS_UNITS,
  localparam int CYCLE_BITS = $clog2(GROUPS)
) (
  input  logic                      metric_clock,
  input  logic                      acs_enable,
  input  logic                      permute,
  input  logic [CYCLE_BITS-1:0]     acs_cycle,
  input  logic [3:0]                branch_metric [4],
  input  logic [8*ACS_UNITS-1:0]    load_group,
  output logic [8*ACS_UNITS-1:0]    head_group,
  output logic [63:0]               decisions
);

  logic [7:0] metric [64];
  logic [7:0] tail_in [ACS_UNITS];
  logic [7:0] shifted [64];
  logic [ACS_UNITS-1:0] acs_decision;

  // Branch codeword {B, A} from predecessor {0, n[5:1]} to state n. The other predecessor takes its complement.
  function automatic logic [1:0] codeword(logic [5:0] state);
    return {^(state & 6'b001111), ^(state & 6'b101101)};
  endfunction

  // ADD COMPARE SELECT
  // Unit u makes state n = cycle * ACS_UNITS + u from head elements 2 (u / 2) (state n / 2) and
  // 2 (u / 2) + 1 (state 32 + n / 2).
  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_acs
    logic [5:0] state;
    logic [1:0] code;
    logic [7:0] candidate0;
    logic [7:0] candidate1;
    logic       upper;

    assign state = 6'(acs_cycle * ACS_UNITS + unit);
    assign code = codeword(state);
    assign candidate0 = metric[2 * (unit / 2)] + 8'(branch_metric[code]);
    assign candidate1 = metric[2 * (unit / 2) + 1] + 8'(branch_metric[~code]);

    // The upper predecessor wins only when it is strictly smaller modulo 256.
    assign upper = candidate1 - candidate0 >= 8'd128;
    assign acs_decision[unit] = upper;
    assign tail_in[unit] = acs_enable ? (upper ? candidate1 : candidate0) : load_group[8*unit +: 8];
  end

  // SHIFT AND PERMUTE
  // A plain shift leaves the states in natural order. A permuting shift puts head group g in the
  // order state g * ACS_UNITS / 2 + e / 2 + 32 (e mod 2) for element e, which the units read.
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      if (index < 64 - ACS_UNITS) shifted[index] = metric[index + ACS_UNITS];
      else shifted[index] = tail_in[index - (64 - ACS_UNITS)];
    end
  end

  always_ff @(posedge metric_clock) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int element = 0; element < ACS_UNITS; element++) begin
        if (permute) begin
          metric[group * ACS_UNITS + element] <= shifted[32 * (element % 2) + group * (ACS_UNITS / 2) + element / 2];
        end else begin
          metric[group * ACS_UNITS + element] <= shifted[group * ACS_UNITS + element];
        end
      end
    end
  end

  // SURVIVOR WORD
  // After the GROUPS cycles of a step, bit s holds the decision of state s.
  always_ff @(posedge metric_clock) begin
    decisions <= {acs_decision, decisions[63:ACS_UNITS]};
  end

  always_comb begin
    for (int element = 0; element < ACS_UNITS; element++) begin
      head_group[8*element +: 8] = metric[element];
    end
  end

endmodule
