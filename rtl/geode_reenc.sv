// Re-encoder and interleaver of the decided bits for the estimate update.
module geode_reenc
  import geode_phy_pkg::*;
(
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_enable,
  input  logic [1:0] job_mcs,
  input  logic       vit_start,
  input  logic [5:0] symbol_start_state,
  input  logic       symbol_bit_valid,
  input  logic       symbol_bit_value,
  input  logic [6:0] reenc_query_index,
  output logic [1:0] reenc_query_symbol
);

  // DATAPATH CLOCK
  logic datapath_clock;
  logic write_pending;

  geode_clock_gate datapath_gate (
    .clock(clock),
    .enable(vit_start || symbol_bit_valid || write_pending),
    .test_enable(scan_enable),
    .gated_clock(datapath_clock)
  );

  // CODER
  // The coder takes symbol_start_state with the first bit after vit_start.
  logic       first_bit;
  logic [5:0] coder_state;
  logic [2:0] column_pair;                  // k mod 12, halved
  logic [3:0] row;                          // k / 12
  logic [5:0] current_state;
  logic [1:0] coded_pair;

  assign current_state = first_bit ? symbol_start_state : coder_state;
  assign coded_pair = coder_output(current_state, symbol_bit_value);

  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      first_bit <= 1'b1;
      coder_state <= '0;
      column_pair <= '0;
      row <= '0;
    end else if (vit_start) begin
      first_bit <= 1'b1;
      column_pair <= '0;
      row <= '0;
    end else if (symbol_bit_valid) begin
      first_bit <= 1'b0;
      coder_state <= {current_state[4:0], symbol_bit_value};
      if (column_pair == 3'd5) begin
        column_pair <= '0;
        row <= row + 4'd1;
      end else begin
        column_pair <= column_pair + 3'd1;
      end
    end
  end

  // INTERLEAVER
  // The buffer is kept as 12 columns of 16 rows, coded bit k at column k mod 12 and row k / 12,
  // so writes need no MCS. Position i(k) = (N_cbps / 12) column + row maps onto it on the read.
  logic [7:0] write_index_a;
  logic [7:0] write_index_b;
  logic [1:0] write_pair;

  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= symbol_bit_valid && !vit_start;
    end
  end

  // The coded pair is registered before the buffer write, so that the coder does not drive the
  // write decode in the same cycle.
  always_ff @(posedge datapath_clock) begin
    if (symbol_bit_valid) begin
      write_index_a <= {column_pair, 1'b0, row};
      write_index_b <= {column_pair, 1'b1, row};
      write_pair <= coded_pair;
    end
  end

  logic [191:0] interleaved;

  always_ff @(posedge datapath_clock) begin
    if (vit_start) begin
      interleaved <= '0;
    end else if (write_pending) begin
      interleaved[write_index_a] <= write_pair[0];
      interleaved[write_index_b] <= write_pair[1];
    end
  end

  // QUERY
  logic [6:0] logical;

  always_comb begin
    case (job_mcs)
      2'd0: begin
        if (reenc_query_index >= 7'd72) logical = reenc_query_index - 7'd72;
        else if (reenc_query_index >= 7'd48) logical = reenc_query_index - 7'd48;
        else if (reenc_query_index >= 7'd24) logical = reenc_query_index - 7'd24;
        else logical = reenc_query_index;
      end
      2'd1, 2'd2: begin
        if (reenc_query_index >= 7'd48) logical = reenc_query_index - 7'd48;
        else logical = reenc_query_index;
      end
      default: logical = reenc_query_index;
    endcase
  end

  // Position p of the interleaved symbol sits at column p >> (mcs + 1), row p mod (N_cbps / 12).
  function automatic logic [7:0] buffer_index(logic [7:0] position, logic [1:0] mcs);
    case (mcs)
      2'd0: return {position[4:1], 3'd0, position[0]};
      2'd1: return {position[5:2], 2'd0, position[1:0]};
      2'd2: return {position[6:3], 1'b0, position[2:0]};
      default: return position;
    endcase
  endfunction

  always_comb begin
    if (is_qpsk(job_mcs)) begin
      reenc_query_symbol = {interleaved[buffer_index({logical, 1'b1}, job_mcs)],
                            interleaved[buffer_index({logical, 1'b0}, job_mcs)]};
    end else begin
      reenc_query_symbol = {1'b0, interleaved[buffer_index({1'b0, logical}, job_mcs)]};
    end
  end

endmodule
