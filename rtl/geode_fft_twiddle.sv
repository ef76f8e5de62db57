// Twiddle factors of the FFT from quarter-wave cosine tables, Booth-coded for the multiplier.
module geode_fft_twiddle (
  input  logic        clock,
  input  logic [1:0]  pass,                     // 1, 2, 3 for passes 2, 3, 4
  input  logic [6:0]  address,                  // working address of the word being read
  output logic [23:0] code_real,                // two cycles later
  output logic [23:0] code_imaginary,
  output logic [23:0] code_negative_imaginary
);

  // round(16384 cos(2 pi i / 128)) for i = 0 to 32
  function automatic logic [14:0] cosine(logic [5:0] index);
    case (index)
      6'd0: return 15'd16384;
      6'd1: return 15'd16364;
      6'd2: return 15'd16305;
      6'd3: return 15'd16207;
      6'd4: return 15'd16069;
      6'd5: return 15'd15893;
      6'd6: return 15'd15679;
      6'd7: return 15'd15426;
      6'd8: return 15'd15137;
      6'd9: return 15'd14811;
      6'd10: return 15'd14449;
      6'd11: return 15'd14053;
      6'd12: return 15'd13623;
      6'd13: return 15'd13160;
      6'd14: return 15'd12665;
      6'd15: return 15'd12140;
      6'd16: return 15'd11585;
      6'd17: return 15'd11003;
      6'd18: return 15'd10394;
      6'd19: return 15'd9760;
      6'd20: return 15'd9102;
      6'd21: return 15'd8423;
      6'd22: return 15'd7723;
      6'd23: return 15'd7005;
      6'd24: return 15'd6270;
      6'd25: return 15'd5520;
      6'd26: return 15'd4756;
      6'd27: return 15'd3981;
      6'd28: return 15'd3196;
      6'd29: return 15'd2404;
      6'd30: return 15'd1606;
      6'd31: return 15'd804;
      default: return 15'd0;
    endcase
  endfunction

  // The same times 2/K, where K is the derotator's CORDIC gain
  function automatic logic [14:0] cosine_gain(logic [5:0] index);
    case (index)
      6'd0: return 15'd19898;
      6'd1: return 15'd19874;
      6'd2: return 15'd19803;
      6'd3: return 15'd19683;
      6'd4: return 15'd19516;
      6'd5: return 15'd19302;
      6'd6: return 15'd19042;
      6'd7: return 15'd18735;
      6'd8: return 15'd18384;
      6'd9: return 15'd17988;
      6'd10: return 15'd17549;
      6'd11: return 15'd17067;
      6'd12: return 15'd16545;
      6'd13: return 15'd15983;
      6'd14: return 15'd15382;
      6'd15: return 15'd14744;
      6'd16: return 15'd14070;
      6'd17: return 15'd13363;
      6'd18: return 15'd12623;
      6'd19: return 15'd11854;
      6'd20: return 15'd11055;
      6'd21: return 15'd10230;
      6'd22: return 15'd9380;
      6'd23: return 15'd8508;
      6'd24: return 15'd7615;
      6'd25: return 15'd6704;
      6'd26: return 15'd5776;
      6'd27: return 15'd4835;
      6'd28: return 15'd3882;
      6'd29: return 15'd2920;
      6'd30: return 15'd1950;
      6'd31: return 15'd976;
      default: return 15'd0;
    endcase
  endfunction

  // Radix-4 Booth digits of a 16-bit word, three bits each: {negative, two, one}.
  function automatic logic [23:0] booth_code(logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  window;
    extended = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      window = extended[2*k +: 3];
      booth_code[3*k]   = window[1] ^ window[0];
      booth_code[3*k+1] = (window == 3'b100) || (window == 3'b011);
      booth_code[3*k+2] = window[2] && !(window[1] && window[0]);
    end
  endfunction

  // EXPONENT AND TABLE
  // The word read in pass p gets the twiddle W^e of the pass p-1 output that it holds.
  logic [4:0]  group_offset;
  logic [1:0]  output_index;
  logic [6:0]  product;
  logic [6:0]  exponent;
  logic [4:0]  fraction;
  logic [5:0]  complement;
  logic        gain;
  logic [14:0] magnitude_near;
  logic [14:0] magnitude_far;
  logic [14:0] magnitude_real;
  logic [14:0] magnitude_imaginary;
  logic        negative_real;
  logic        negative_imaginary;

  assign group_offset = (pass == 2'd1) ? address[4:0] :
                        (pass == 2'd2) ? {2'b00, address[2:0]} : {4'b0000, address[0]};
  assign output_index = (pass == 2'd1) ? address[6:5] : (pass == 2'd2) ? address[4:3] : address[2:1];

  assign product = (output_index[0] ? 7'(group_offset) : 7'd0) +
                   (output_index[1] ? 7'(group_offset) << 1 : 7'd0);
  assign exponent = (pass == 2'd1) ? product : (pass == 2'd2) ? product << 2 : product << 4;
  assign fraction = exponent[4:0];
  assign complement = 6'd32 - 6'(fraction);
  assign gain = (pass == 2'd1);
  assign magnitude_near = gain ? cosine_gain({1'b0, fraction}) : cosine({1'b0, fraction});
  assign magnitude_far = gain ? cosine_gain(complement) : cosine(complement);

  always_ff @(posedge clock) begin
    magnitude_real <= exponent[5] ? magnitude_far : magnitude_near;
    magnitude_imaginary <= exponent[5] ? magnitude_near : magnitude_far;
    negative_real <= exponent[5] ^ exponent[6];
    negative_imaginary <= !exponent[6];
  end

  // SIGNS AND CODES
  logic [15:0] value_real;
  logic [15:0] value_imaginary;
  logic [15:0] value_imaginary_negated;

  assign value_real = negative_real ? -{1'b0, magnitude_real} : {1'b0, magnitude_real};
  assign value_imaginary = negative_imaginary ? -{1'b0, magnitude_imaginary}
                                              : {1'b0, magnitude_imaginary};
  assign value_imaginary_negated = negative_imaginary ? {1'b0, magnitude_imaginary}
                                                     : -{1'b0, magnitude_imaginary};

  always_ff @(posedge clock) begin
    code_real <= booth_code(value_real);
    code_imaginary <= booth_code(value_imaginary);
    code_negative_imaginary <= booth_code(value_imaginary_negated);
  end

endmodule
