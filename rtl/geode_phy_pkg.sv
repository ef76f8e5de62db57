// Waveform constants and index maps shared by the receiver units.
package geode_phy_pkg;

  // PN9 SEQUENCE
  // Bit k of PN9_SEQUENCE is p_k of the specification's PN9 generator started at 9'h1FF.
  function automatic logic [510:0] pn9_sequence();
    logic [8:0] state;
    logic [510:0] sequence_bits;
    state = 9'h1FF;
    for (int k = 0; k < 511; k++) begin
      sequence_bits[k] = state[8];
      state = {state[7:0], state[8] ^ state[4]};
    end
    return sequence_bits;
  endfunction

  localparam logic [510:0] PN9_SEQUENCE = pn9_sequence();

  // PREAMBLE AND PILOTS
  // A set bit means the value is -1.
  localparam logic [103:0] LTF_NEGATIVE = PN9_SEQUENCE[115:12];
  localparam logic [7:0] PILOT_BASE_NEGATIVE = PN9_SEQUENCE[123:116];

  localparam int ACTIVE_TONES = 104;
  localparam int DATA_TONES = 96;
  localparam int PILOT_TONES = 8;

  function automatic logic [6:0] pilot_active_index(int pilot);
    case (pilot)
      0: return 7'd3;
      1: return 7'd17;
      2: return 7'd31;
      3: return 7'd45;
      4: return 7'd58;
      5: return 7'd72;
      6: return 7'd86;
      default: return 7'd100;
    endcase
  endfunction

  // Q(s) is negative when p_(s mod 511) is set.
  function automatic logic symbol_sign_negative(logic [10:0] symbol);
    logic [10:0] reduced;
    reduced = symbol;
    for (int step = 0; step < 4; step++) begin
      if (reduced >= 11'd511) reduced = reduced - 11'd511;
    end
    return PN9_SEQUENCE[reduced[8:0]];
  endfunction

  function automatic logic pilot_negative(logic [2:0] pilot, logic [10:0] symbol);
    return PILOT_BASE_NEGATIVE[pilot] ^ symbol_sign_negative(symbol);
  endfunction

  // TONE INDEX MAPS
  function automatic logic [6:0] active_to_bin(logic [6:0] active);
    if (active < 7'd52) return active + 7'd76;
    return active - 7'd51;
  endfunction

  function automatic logic [6:0] data_to_active(logic [6:0] data);
    logic [6:0] active;
    active = data;
    for (int pilot = 0; pilot < PILOT_TONES; pilot++) begin
      if (active >= pilot_active_index(pilot)) active = active + 7'd1;
    end
    return active;
  endfunction

  function automatic logic is_pilot(logic [6:0] active);
    logic found;
    found = 1'b0;
    for (int pilot = 0; pilot < PILOT_TONES; pilot++) begin
      if (active == pilot_active_index(pilot)) found = 1'b1;
    end
    return found;
  endfunction

  // MODULATION AND CODING
  function automatic logic [7:0] coded_bits_per_symbol(logic [1:0] mcs);
    case (mcs)
      2'd0: return 8'd24;
      2'd1: return 8'd48;
      2'd2: return 8'd96;
      default: return 8'd192;
    endcase
  endfunction

  function automatic logic [6:0] data_bits_per_symbol(logic [1:0] mcs);
    case (mcs)
      2'd0: return 7'd12;
      2'd1: return 7'd24;
      2'd2: return 7'd48;
      default: return 7'd96;
    endcase
  endfunction

  // J, the logical symbols of one OFDM symbol
  function automatic logic [6:0] logical_symbols(logic [1:0] mcs);
    case (mcs)
      2'd0: return 7'd24;
      2'd1: return 7'd48;
      2'd2: return 7'd48;
      default: return 7'd96;
    endcase
  endfunction

  function automatic logic [1:0] repetition_log2(logic [1:0] mcs);
    case (mcs)
      2'd0: return 2'd2;
      2'd1: return 2'd1;
      2'd2: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic is_qpsk(logic [1:0] mcs);
    return mcs[1];
  endfunction

  // Interleaved position i(k) of coded bit k in a symbol of the given MCS.
  function automatic logic [7:0] interleave_position(logic [1:0] mcs, logic [7:0] coded);
    logic [7:0] column;
    logic [7:0] row;
    logic [3:0] row_shift;
    column = 8'(coded % 8'd12);
    row = 8'(coded / 8'd12);
    // N_cbps / 12 is 2, 4, 8 or 16
    row_shift = 4'(mcs) + 4'd1;
    return 8'(column << row_shift) + row;
  endfunction

  function automatic logic [8:0] scrambler_seed(logic [1:0] index);
    case (index)
      2'd0: return 9'h1FF;
      2'd1: return 9'h0F0;
      2'd2: return 9'h17F;
      default: return 9'h0AA;
    endcase
  endfunction

  // Coder outputs A and B for input bit b from state e, e[0] the newest bit.
  function automatic logic [1:0] coder_output(logic [5:0] state, logic bit_in);
    logic a;
    logic b;
    a = bit_in ^ state[1] ^ state[2] ^ state[4] ^ state[5];
    b = bit_in ^ state[0] ^ state[1] ^ state[2] ^ state[5];
    return {b, a};
  endfunction

endpackage
