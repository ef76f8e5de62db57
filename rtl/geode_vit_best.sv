// Best-state search over the metric words saved at the end of a job.
module geode_vit_best (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [63:0] word,
  output logic        best_valid,
  output logic [5:0]  best_state
);

  typedef struct packed {
    logic [7:0] metric;
    logic [5:0] state;
  } candidate_t;

  // The right operand wins only when its modulo difference is negative, so ties keep the lower state.
  function automatic candidate_t smaller(candidate_t left, candidate_t right);
    return (right.metric - left.metric >= 8'd128) ? right : left;
  endfunction

  candidate_t leaf [8];
  candidate_t pair_best [4];
  candidate_t half_best [2];
  candidate_t stage_best [2];
  candidate_t word_best;
  candidate_t running_best;
  logic stage_valid;
  logic [2:0] stage_index;

  // STAGE A, EIGHT TO TWO
  always_comb begin
    for (int element = 0; element < 8; element++) begin
      leaf[element].metric = word[8*element +: 8];
      leaf[element].state = {word_index, 3'(element)};
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_best[pair] = smaller(leaf[2 * pair], leaf[2 * pair + 1]);
    end
    half_best[0] = smaller(pair_best[0], pair_best[1]);
    half_best[1] = smaller(pair_best[2], pair_best[3]);
  end

  always_ff @(posedge clock) begin
    if (word_valid) stage_best <= half_best;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
    end else begin
      stage_valid <= word_valid;
      stage_index <= word_index;
    end
  end

  // STAGE B, TWO TO ONE AND RUNNING
  assign word_best = smaller(stage_best[0], stage_best[1]);

  always_ff @(posedge clock) begin
    if (stage_valid) begin
      if (stage_index == 3'd0) running_best <= word_best;
      else running_best <= smaller(running_best, word_best);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) best_valid <= 1'b0;
    else if (stage_valid) best_valid <= stage_index == 3'd7;
    else best_valid <= 1'b0;
  end

  assign best_state = running_best.state;

endmodule
